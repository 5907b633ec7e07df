Route 9: estimates fitted to the extraction, replay select split
================================================================

Route 9 is ``make final FLOW_THREADS=8`` from an empty build folder on a
new machine, on b99e173. It carries three changes against route 8, each
from route 8's sign-off run and its correlation record
(``runs/correlation-8.rst``):

- Replay select. ``u_buffer_ctrl/rd_replay`` drove the 512 E0 selects of
  the line through an AND2 and four placement buffers, and its path missed
  setup by 55.8 ps at SS. The select now has one register per 32-bit slice
  (``replay_copy`` in ``rtl/imc_buffer_ctrl.v``), and the largest load
  behind it falls from 1,120 to 96 at synthesis
  (``runs/synthesis-sizes.rst``). The test command passed on it (lock,
  design, bench, coverage and mutants, 6.3 minutes with ``-j 4``).
- Layer parasitics. Every estimate of the flow now uses
  ``flow/scripts/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) in place of the
  platform's ``setRC.tcl``. Its capacitance per layer is the fit of route
  8's extraction per um of guide (M2 to M7, 0.176 to 0.234 fF/um, up to
  24% above the platform's), M2 and M3 carry the vias of the pin-access
  jogs in their resistance (69.4 and 60.1 ohm/um), and the placement
  estimate of signal wire is 38.0 ohm/um and 0.206 fF/um.
- Clock layers. ``set_routing_layers -clock M4-M7`` is set again in the
  global-route stage, where route 8 had lost it and put 47% of the clock
  wire on M2 and M3, and the tree is balanced on M4 and M5
  (``set_wire_rc -clock -layers {M4 M5}``). The global-route setup margin
  is 50 ps (route 8: 80), the hold margin stays at 15 ps.

Stages
------

=================================  ========  ===========
step (flow logs)                   elapsed   peak memory
=================================  ========  ===========
synthesis (1_2_yosys)              2.6 min   0.5 GB
floorplan (2_1 to 2_4)             2.4 min   1.2 GB
global placement (3_1 to 3_3)      11.3 min  2.3 GB
legalization (3_4, 3_5)            2.3 min   1.4 GB
clock tree and repair (4_1)        27.9 min  3.3 GB
global route and repair (5_1)      91.7 min  5.4 GB
=================================  ========  ===========

A clean-clone CI run (``bash .ci/run`` with an empty home folder) ran
beside the global-route repair on eight threads.

Placement and clock tree
------------------------

Global placement ended at 116,038 cells and 56.4% of the core in standard
cells and SRAMs (``make check-design``), and the floorplan, early, design
and xcheck checks passed on it. On the fitted estimate the tree stage's
setup repair stopped short::

    final |      11 |    1461 |      145 |     22 |   151 |    +0.1% |  -56.293 |   -32425.3 |   -12924.8 |    649 | u_write_out/out_record\[145\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 7492 hold buffers.
    worst slack max -57.59
    worst slack min 6.99

Route 8's tree stage read +0.50 ps on the platform's values, so the
estimate now charges paths with about the 58 ps that route 8's extraction
showed and route 8's estimate hid. The worst path is an input port,
``mf_wb_ready`` into ``u_write_out/out_record[145]``: the budget is
referenced to a port register clocked at 563 ps, while the capture flop
sits behind the ``u_write_out/u_gate_out`` clock gate at 479 ps, so the
path loses 84 ps of the 620 ps that the budget leaves inside the block, and
its fanout (a NAND2 at 95 ps into a buffer tree) takes the rest.

Global route
------------

Global routing before repair gave 1,846,414 um with no overflow (route 8:
1,840,824 um). ``repair_design`` added 477 buffers in 308 nets. The setup
repair, aiming at 50 ps, began at -76.9 ps and ended at +8.5 ps with 2,051
endpoints under the margin; the hold repair reached its 15 ps with 3,347
buffers (route 8: 1,503)::

    final |       0 |    1397 |      108 |      4 |   112 |    +0.1% |    8.510 |   -31998.8 |        0.0 |   2051 | u_write_out/out_record\[75\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 3347 hold buffers.
    Took 4485 seconds: repair_timing -setup_margin 50 -hold_margin 15 -repair_tns 20 -skip_last_gasp -verbose

The hold pass took 75 minutes of the 92. The stage ended with 134,050
cells.

Detailed routing
----------------

The router (twelve threads) needed 2.0 GB for pin access (route 8: 7 GB)
and 4.4 GB when routing began. Its first pass then grew the process
steadily with the share of the die routed, to 45.3 GB at its end, and
that memory is not given back::

    Completing 50% with 13046 violations.
    elapsed time = 00:09:09, memory = 37970.58 (MB).
    [INFO DRT-0199]   Number of violations = 53341.
    [INFO DRT-0267] cpu time = 03:49:19, elapsed time = 00:20:47, memory = 45252.57 (MB), peak = 47307.70 (MB)

During the second pass the process held 48.0 GB resident, 36.7 GB of it in
glibc's 64 MB per-thread arena heaps (read from ``/proc/PID/smaps``), 5.6 GB
in the main heap and 2.7 GB in swap. Whether the arenas hold live routing
data or freed worker memory that glibc keeps was not measured. The ECO
rounds now run with a fixed mmap threshold, so that a worker's large blocks
are returned to the kernel when it ends (``flow/eco.mk``), and the ECO
router's peak is the first test of that.

The router converged to no violation in twelve passes, 75.5 minutes of
routing and 82.7 minutes for the step (route 8: eight passes, 2.7 hours
with swapping):

=====  ==============  ==============
pass   route 8         route 9
=====  ==============  ==============
0      56,187          53,341
1      12,480          12,657
2      10,749          10,629
3      511             495
4      86              94
5      33              72
6      33              28
7      0               18
8      --              3
9      --              3
10     --              3
11     --              0
=====  ==============  ==============

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:44:59, elapsed time = 01:15:31, memory = 41648.04 (MB), peak = 47813.09 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 1:22:41[h:]min:sec. CPU time: user 47838.59 sys 2066.91 (1005%). Peak memory: 48960604KB.

The first pass routed 1,612,716 um of wire with 1,730,145 vias (route 8's
final layout: 1,612,024 um).

Extraction
----------

The ECO stage's timing step extracts the routed layout with the flow's
rules, as sign-off does, and times func at each corner alone::

    eco before   slow  setup WNS    15.81 ps  TNS       0.00 ps  hold WNS     7.22 ps  TNS       0.00 ps
    eco before   fast  setup WNS   206.87 ps  TNS       0.00 ps  hold WNS   -16.51 ps  TNS    -113.13 ps

Setup at SS now extracts 7.3 ps better than the fitted estimate's +8.5 ps,
where route 8's extraction was 118 ps worse than its estimate, so the
fitted layers and the clock layer range take out the setup optimism. Hold
went the other way: the global-route repair left every endpoint at 15 ps or
more on the estimate, and 47 endpoints extract under zero at FF, all of
them write-data pins of the record SRAMs (``u_rec_7/u_macro/wd_in[67]`` at
-16.5 ps the worst, then ``u_rec_6``), so hold at the SRAM inputs is about
31 ps optimistic on the estimate. No pin is over its slew limit and the
router left no violation.

=========================  ==============  ==============
figure                     route 8         route 9
=========================  ==============  ==============
global route, setup (est)  +61.8 ps        +8.5 ps
extracted setup at SS      -55.8 ps        +15.8 ps
global route, hold (est)   +15.0 ps        +15.0 ps
extracted hold at FF       -5.0 ps         -16.5 ps
endpoints under zero hold  9               47
slew over the limit        10 pins         0 pins
hold buffers at global rt  1,503           3,347
detailed routing           2.7 h           1.3 h
=========================  ==============  ==============

Route 8's extracted figures are sign-off's; route 9's are the ECO stage's
own extraction, which read exactly sign-off's figures on route 8.

ECO round
---------

``make eco`` started on the routed layout at 21:17. Its repair step found
no setup miss and no slew pin, and repaired the 47 hold endpoints to
+3.1 ps at FF with 57 buffers (3 ps margin)::

    [INFO RSZ-0046] Found 47 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   3.109 |   0.000 | u_rec_7/u_macro/wd_in[43]
    eco repaired fast  setup WNS   206.87 ps  TNS       0.00 ps  hold WNS     3.11 ps  TNS       0.00 ps
    eco: 2054 nets of neighbouring cells routed again as well
    eco: 57 cells added, 57 resized or moved, 2224 nets with new guides

Its detailed routing keeps every other wire. The first attempt still
stopped on DRT-1231 at a scan-enable pin that was neither changed nor a
neighbour's, 30% into the first pass::

    [ERROR DRT-1231] Pin u_ingress/u_queue/slot0\[438\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped with DRT-1231 at u_ingress/u_queue/slot0\[438\]$_DFF_P_/SE, so the wires of net33868 are destroyed

The second attempt stopped the same way at
``u_write_out/wt_slot[0].record[131]/SE``, and the third, after its first
two passes (11,183 and 5,921 violations), at a data pin::

    [ERROR DRT-1231] Pin u_meta_pipe/e4_record\[98\]$_DFF_P_/D does not have access point
    eco: attempt 3 stopped with DRT-1231 at u_meta_pipe/e4_record\[98\]$_DFF_P_/D, so the wires of u_meta_pipe/e3_record\[98\] are destroyed

Each attempt computes pin access again (about five minutes) and repeats the
passes before the stop, so three attempts cost about 80 minutes. So the
neighbour rule does not cover the cause. The pin's net had kept its
wires, and the error came after the first pass had found 1,710 violations
near changed cells, so the likely sequence is a worker that rips up a kept
net near a violation and finds no access point for its pin, because pin
access counts the kept wires. This was not checked further.

The ECO router ran with ``MALLOC_MMAP_THRESHOLD_`` and
``MALLOC_TRIM_THRESHOLD_`` at 128 KB (confirmed in the process's
environment), and its first pass still grew to 45.7 GB at 20% of the die,
35.2 GB of it in the 64 MB arena heaps and 3.7 GB in separate mappings. The
router's memory is therefore held in small blocks, most likely the data of
the routing workers of one batch until the batch ends, and not freed memory
that glibc keeps. The settings change nothing and can be taken out again.

Attempts 4 and 5 stopped on DRT-1231 as well (``u_miss_queue/fill_record_q[73]/D``
and ``u_write_out/out_record[180]/SE``). The sixth attempt ran to the end of
the router's passes but left 6,374 violations::

    eco: detailed routing ended on attempt 6
    eco: the detailed router left 6374 violations (listed in build/flow/reports/asap7/lira_imc/eco/6_0_eco_drc.rpt)

The incremental ECO round therefore did not give a clean layout, and no
sign-off ran on it. Route 9's routed layout before the round (no router
violation, hold -16.5 ps at FF) stays the best one. The next step is an ECO
route that does not rip up kept wires without access points, for example
one that reuses the routing stage's pin access or routes every signal net
again from the guides, as route 8's first round did.
