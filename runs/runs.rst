Runs
====

Every run is ``make place`` (synthesis, floorplan, global placement) or
``make final`` (on through the clock tree, routing and GDS) at the thread
count given, on the commit named, with the outline 386.10 x 154.44 um.
Placement timing is the func mode, worst of the slow and fast corners, with
placement parasitics and ideal clocks (``flow/scripts/mode_timing.tcl``).
Clock-tree timing is the flow's own report after hold repair, with
propagated clocks. Overflow is the placer's, or the global router's
overflow count where the stage is global routing. Area is the flow's design
area after global placement, standard cells and the 18 SRAMs together (the
SRAMs take 14,513 um2 of it), and on a routed layout sign-off's
standard-cell area without the SRAMs (``cell_area_um2`` in
``runs/signoff.csv``, for route 6 in the version committed with its
record). A dash means that no record gives the area.

=========  ==========  ===========  ===========  ==============  ========  =========  ======  ============  =======
run        commit      stage        WNS (ps)     TNS (ps)        hold      overflow   DRC     area (um2)    threads
=========  ==========  ===========  ===========  ==============  ========  =========  ======  ============  =======
place-1    (tree)      global pl.   -862.7       -1,054,113      +0.21     1.5%       --      32,532        4
place-2    (tree)      global pl.   -192.6       -47,323         +0.34     --         --      32,291        6
place-3    fb1522f     global pl.   -211.6       -62,594         +0.14     --         --      --            6
place-4    a022d6d     global pl.   -27.9        -1,133          +0.06     --         --      --            4
place-5    4e3f11f     global pl.   -63.3        -3,040          +0.29     --         --      --            4
place-6    6f1fa8f     global pl.   -44.3        -5,677          -0.04     --         --      --            4
place-7    845e329     global pl.   -3.47        -20.3           -0.04     --         --      --            8
route-1    cb52089     clock tree   -253.2       -164,926        +9.30     --         --      --            8
route-1    cb52089     global rt.   --           --              --        72         --      --            8
route-3    4a0f82b     clock tree   -136.3       -54,882         +9.43     --         --      --            8
route-3    4a0f82b     global rt.   --           --              --        0          --      --            8
route-1    05a734a     global rt.   --           --              --        120        --      --            8
route-3    76df232     detail rt.   --           --              --        --         --      --            8
route-4    0959f3a     clock tree   -11.7        -13.0           +9.43     --         --      --            8
route-4    0959f3a     global rt.   +2.65        0.0             +10.0     0          --      --            8
route-4    0959f3a     detail rt.   --           --              --        --         14,072  --            6
route-5    4b0657b     clock tree   -11.7        -13.0           +9.43     --         --      --            8
route-5    4b0657b     global rt.   +2.76        0.0             +10.0     0          --      --            8
route-5    4b0657b     detail rt.   -45.4        -6,227          -16.2     --         1       --            10
route-5    c99071d     ECO round 1  -46.06       -780            +0.49     --         1       --            10
route-5    fd13250     ECO round 2  +3.4         0.0             +7.5      --         1       19,385        10
route-6    9604531     clock tree   +0.42        0.0             +9.24     --         --      --            8
route-6    9604531     global rt.   +41.2        --              +15.0     0          --      --            8
route-6    9604531     detail rt.   -32.2        -632            -4.8      --         0       19,532        12
route-7    e255dfa     clock tree   +0.50        0.0             +8.93     --         --      --            8
route-7    e255dfa     global rt.   +61.8        --              (*)       0          --      --            8
route-8    36d5a98     clock tree   +0.50        0.0             +8.93     --         --      --            8
route-8    36d5a98     global rt.   +61.8        --              +15.0     0          --      --            8
route-8    36d5a98     detail rt.   -55.8        -313            -5.0      --         0       19,710        12
route-8    336b117     ECO round 1  +3.87        0.0             -11.56    --         0       --            12
route-9    b99e173     clock tree   -57.59       -13,293         +6.99     --         --      --            8
route-9    b99e173     global rt.   +8.51        --              +15.0     0          --      --            8
route-10   2009d7b     placement    -87.33       -55,031         +0.78     --         --      --            8
route-10   2009d7b     clock tree   -30.34       --              +8.34     --         --      --            8
route-10   c87ff69     global rt.   +7.33        --              +9.03     0          --      --            8
route-10   c87ff69     detail rt.   +14.9        0.0             -0.05     --         0       --            8
route-10   94f3b33     vt ECO       +14.96       0.0             +2.20     --         0       --            8
route-10   0a13af0     fix ECO      +22.91       0.0             +0.89     --         0       20,555        8
route-10   ac72016     fix ECO 2    +24.63       0.0             +1.89     --         0       20,557        8
route-11   3ee4f65     clock tree   -29.22       --              +9.17     --         --      --            6
route-11   697b51c     global rt.   +5.65        --              --        0          --      --            6
=========  ==========  ===========  ===========  ==============  ========  =========  ======  ============  =======

The fix ECO line (``runs/route-10-fix.rst``) is sign-off's own timing of
the functional ECO on the vt layout, routed again from the guides, on the
RTL of c8cf1ed, and the fix ECO 2 line (``runs/route-10-fix2.rst``) that of
the same stage with the patch of the RTL of 5f2f4bd.

place-1 ran on the core RTL as first written, before its first commit (0909ff4).
place-2 ran on the working tree between 0909ff4 and fb1522f. place-4 and
place-5 ran the probe, buffer and spill changes of those commits (their
record is ``place-5.rst``). route-1 started from the placed database of
place-3; its clock-tree line is after hold repair with the scan links left
out and no setup repair, and its global routing stopped on 72 overflows.
Route 3's detailed routing was stopped at 75% of the router's first pass,
with 44 GB of the machine's 48 GB in use. Route 4's global-routing line is
the flow's own figures after repair on global-route parasitics; its
detailed router ran on six threads, and its DRC figure is the router's
count after three passes, when the run ended unfinished.
Route 5 ran from an empty build folder on a new machine; its
detailed-routing line is sign-off's timing of the routed database (SS setup,
FF hold), and its DRC figure is the router's count after 64 passes.
The ECO rounds (``runs/route-5-eco.rst``) ran on route 5's routed database
on this machine; round 1's line is the flow's own view of its routed layout
(slow setup, fast hold), round 2's is sign-off's (SS setup, FF hold), and
the DRC figures are the router's counts after 49 passes each.
Route 6 ran from an empty build folder on the RTL of b38f8d1; its
global-routing line is the flow's own view after repair with margins of
45 ps setup and 15 ps hold (TNS not reported there), its detailed-routing
line sign-off's timing of the routed layout (SS setup, FF hold) with no ECO
round, and its DRC figure the router's count after eight passes.
Route 9's clock-tree and global-routing lines are the flow's own figures
on the layer parasitics fitted to route 8's extraction
(``flow/scripts/layer_rc.tcl``), so they read lower than the earlier
routes' lines on the platform's values; its global-routing repair aimed
at 50 ps of setup and 15 ps of hold.
Route 10's placement line is ``flow/scripts/mode_timing.tcl`` on its
legalized database (``3_place.odb``), its tree line the flow's own figures
on the same fitted parasitics. Its global-routing hold is the repair's own
figure with 30 ps more hold uncertainty on the SRAM clock pins, and its
detailed-routing line is sign-off's timing of the routed layout (SS setup,
FF hold), with the router's count after nine passes. Its vt ECO line is
sign-off's timing of the layout after the threshold-swap ECO, whose
wires are route 10's. Route 11 ran the same flow with buffer
entries that clear their flags when freed (3ee4f65, not on main); its
global-routing line is the setup repair's last figure, and it was stopped
in the hold repair that followed.
The records: ``place-1.rst``, ``place-2.rst``, ``place-3.rst``,
``place-5.rst``, ``place-6.rst``, ``place-7.rst`` (the frozen RTL, from a CI
rehearsal), ``route-1.rst``, ``route-3.rst`` (the frozen RTL through the clock
tree), ``route-4.rst`` (the frozen RTL with setup repair after the tree),
``route-5.rst`` (the frozen RTL routed, and its ECO stage),
``route-5-eco.rst`` (its two ECO rounds), ``route-6.rst`` (the RTL after the
sign-off fixes, routed and signed off without an ECO round), ``route-7.rst``
and ``route-8.rst`` (the buffer group's power grid), ``route-9.rst``
(estimates fitted to route 8's extraction, the replay select split),
``route-10.rst`` (the RTL after the fault round, its threshold-swap ECO,
and route 11's figures)
and ``buffer-depth.rst``.

RTL freeze
----------

The RTL is frozen at commit 9d8a07a, with the outline that the 52% starting
utilization gave at the first synthesis: 386.10 x 154.44 um, 59,629 um2 (core
383.94 x 150.66 um). At that commit the bench passes 14 of 14 (workload 0.780
evictions per cycle, peak 1.000 and 0.998, probe latency 6), coverage is
99.3% of lines and 99.1% of branches, and mutants are caught 27 of 30 and 16
of 20. A later RTL change needs a reason from a report, a review or a
failing test. The known ones are listed in ``place-6.rst``.
Two changes followed, each for a failed sign-off check: d290d1e (the AHB
slave's state encoding and the compressor's merged header bits, from the
rtl check) and b38f8d1 (class-0 completion and the drain-read rule, from
the workload goal). Route 6 is the first run with both.
Route 7 ran from an empty build folder on the RTL of b38f8d1 with the new
power grid (77b466f, e5a2282) and global-route repair margins of 80 ps setup
and 20 ps hold (e255dfa); (*) its hold repair ended with RSZ-0064 (not every
hold check repaired within its margin) and -4.846 ps in the WNS column of
its own table; whether that column counts the margin was not read, so no
hold figure is given. Its
detailed router was still in its first pass when the session stopped
(``runs/route-7.rst``).
Route 8 ran from an empty build folder on the same RTL and grid as route 7,
with the global-route hold margin at 15 ps and the input ports' hold paths
repaired to 25 ps (36d5a98); its global-route hold figure is the repair's
own, read with the input budgets lowered. Its detailed router was killed
for want of memory as its first optimization pass began, and was started
again from the repaired global route once routing had become two stages;
the third attempt converged to no violation in eight passes and 2.7 hours
with about 3 GB in swap. Its detailed-routing line is sign-off's timing of
the routed database (SS setup, FF hold), as route 6's is
(``runs/route-8.rst``).
Route 8's first ECO round (``make eco`` of 336b117) repaired from the
extraction and routed every signal net again from the guides, in 3 hours 5
minutes of detailed routing. Its line is the stage's own timing of the
routed result; sign-off read the same fast-corner hold (-11.6 ps, 4
endpoints) and one pin over the slew limit (``runs/route-8-eco.rst``).
