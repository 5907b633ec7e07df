Route 8: the buffer group's power grid, routed
===============================================

Route 8 is ``make eco FLOW_THREADS=8`` from an empty build folder, on the
RTL of b38f8d1 (as routes 6 and 7) and the flow of 36d5a98: route 7's power
grid and global-route margins (80 ps setup, 30% slew and capacitance), the
hold margin back at 15 ps (6bd1d15), and one new change:

- Input-port hold margin (36d5a98). Route 6's only hold misses at sign-off
  were 23 paths from ``ev_data`` ports into ``u_ingress/u_queue`` (-4.8 ps at
  FF), where the flow's repair had read +15.0 ps. For the global-route
  repair, ``flow/scripts/grt_pre.tcl`` lowers each minimum input delay of
  the stage's SDC by 10 ps, so that those paths are repaired to 25 ps while
  the other endpoints stay at 15 ps, and ``flow/scripts/grt_post.tcl``
  restores the budgets before the stage writes its SDC::

      Input-port hold budgets lowered by 10 ps on 991 constraint lines
      ...
      Input-port hold budgets restored on 991 constraint lines

Stages
------

=================================  ========  ===========
step (flow logs)                   elapsed   peak memory
=================================  ========  ===========
synthesis (1_2_yosys)              4.7 min   0.5 GB
floorplan (2_1 to 2_4)             3.9 min   1.2 GB
global placement (3_1 to 3_3)      18.9 min  2.3 GB
legalization (3_4, 3_5)            2.9 min   1.4 GB
clock tree and repair (4_1)        21.8 min  3.4 GB
global route and repair (5_1)      130 min   5.7 GB
=================================  ========  ===========

The tree stage overlapped a sign-off trial (``signoff run --only ir`` on
a copy of the placed database, four cores), and the first 50 minutes of
global routing the ``make ci`` rehearsal in a clean clone (eight cores), so
those steps' times say little of the flow. The trial showed that sign-off's
ir check needs the routed layout: it ended ``error run: extraction found no
routed net``, so the new grid can be judged only after detailed routing.
The CI rehearsal (empty HOME, ``bash .ci/run`` on 36d5a98, beside the
global-route repair) printed ``ci: 6 passed, 0 failed`` in 48.5 minutes;
its lock check was not applicable there, since the clone's folder had no
lock beside it to compare.

Global routing before repair gave the same wire length as route 7
(1,840,824 um, no overflow), and the tree stage the same slack (+0.50 ps
setup, +8.93 ps hold), as the same inputs should.

Global-route repair
-------------------

``repair_design`` (30% slew and capacitance margins) resized 11 cells and
added 265 buffers in 144 nets. The setup repair, aiming at 80 ps, found
4,157 endpoints under the margin and ended as route 7's did, at +61.8 ps
(546 endpoints still under it; 995 cells resized, 103 buffers). The hold
repair found 4,268 endpoints under its margins and reached them all::

    [INFO RSZ-0046] Found 4268 endpoints with hold violations.
        final |       0 |    1503 |            0 |    +1.1% |  15.006 |   0.000 | u_miss_queue/active_record[247]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1503 hold buffers.
    Took 6264 seconds: repair_timing -setup_margin 80 -hold_margin 15 -repair_tns 20 -skip_last_gasp -verbose

The setup and hold repair took 104 minutes together (route 6: 48 minutes;
route 7: 41 minutes of setup repair and 2.7 hours of hold repair). For
most of the hold pass the table's worst slack stood at -11.3 ps, then at
-4.8 ps (a scan-in pin, ``u_compressor/e4_raw_data[352]$_DFF_P_/SI``, then
``u_compressor/e2_line[461]$_DFF_P_/D``), and the last hundred rows took it
to +15.006 ps, the margin. That figure was read with the input budgets
lowered, so the input-port paths (among the worst when the pass began,
``u_ingress/u_queue/slot0[*]`` at -14.9 to -18.7 ps) stand at 25 ps or more
on the estimate. The antenna check after the repair found no net or pin
violation.

Detailed routing
----------------

The first attempt (twelve threads, as route 6) was killed by the kernel's
out-of-memory handler as the router began its first optimization pass::

    [INFO DRT-0199]   Number of violations = 56187.
    [INFO DRT-0267] cpu time = 07:46:11, elapsed time = 00:41:56, memory = 44728.20 (MB), peak = 46966.86 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    Command terminated by signal 9
    Elapsed time: 54:41.48[h:]min:sec. CPU time: user 35244.29 sys 781.74 (1097%). Peak memory: 49011944KB.

The machine has 47 GB and, this time, no swap; route 6's router peaked at
48.9 GB on a machine with swap. The first pass left 56,187 violations
(route 6: 52,510), most of them eolKeepOut, Recheck and Short on M2 to M4,
as before; the buffer group's denser M6 and M7 straps add 77 V6 spacing
and 561 M6 short violations to that pass, which later passes must clear.

The flow's routing stage held global and detailed routing together, so a
second attempt would have repeated the global-route repair. They are now
two stages, ``grt`` and ``route`` (4f711c8). Since the global route that
had run came from exactly the committed inputs of the new ``grt`` stage,
its stamp was written with the hash that the stage computes, and
``make grt`` then reported ``inputs unchanged``. A 24 GB swap file was
added on the machine (outside the repository), and the detailed router
started again from the repaired global route at about 22:27, on the same
twelve threads.

The second attempt repeated the first pass exactly (56,187 violations, as
a run at a fixed thread count should) and passed the point where the first
was killed, with about 3 GB in swap. Swapping slowed it: 19 minutes into
its second pass it stood at 40% with 42,880 violations (the whole first
pass, before any swapping, had taken 42 minutes). The session had to stop
then, which ended the run.

The third attempt, ``make final FLOW_THREADS=8`` in the next session on
the same build folder (``make`` found the ``grt`` stamp and started at
detailed routing), converged to no violation in eight passes on twelve
threads, with the swap file still in place:

=====  ==============  ==============  ========
pass   route 6         route 8         elapsed
=====  ==============  ==============  ========
0      52,510          56,187          36 min
1      11,191          12,480          46 min
2      9,305           10,749          33 min
3      286             511             16 min
4      33              86              2 min
5      15              33              3 min
6      15              33              3 min
7      0               0               13 min
=====  ==============  ==============  ========

::

    [INFO DRT-0199]   Number of violations = 0.
    Took 9618 seconds: detailed_route -output_drc .../5_route_drc.rpt ... -droute_end_iter 64 -verbose 1
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 2:42:15[h:]min:sec. CPU time: user 96869.25 sys 2376.43 (1019%). Peak memory: 48971104KB.

The router peaked at 47.8 GB by its own count (49.0 GB for the process),
about 3 GB of it in swap from the second pass on, which is where its
passes slowed: route 6 took 77 minutes for the same eight passes. Fill,
the final report and the GDS took 12 minutes more (10.4 of them in the
final report, 5.2 GB).

.. figure:: route-8.png

   Route 8 routed: M4 (blue, with the SRAMs' M4 obstruction), M5 (orange),
   M6 (pink), M7 (violet) and the M8 and M9 supply straps, drawn by
   ``flow/scripts/picture.py`` from ``6_final.def`` (``make route-picture``).

The final report's own grid analysis (slow corner, the flow's power
estimate of 231 mW, ``finish__design_powergrid__*`` in ``6_report.json``)
reads a worst drop of 47.0 mV on VDD and 48.1 mV on VSS (7.45% and 7.63% of
0.63 V). Sign-off's ir check, which reads the same layout with its own
supplies, corner and activity, finds far less (below).

Timing, slew and drop of the routed layout
------------------------------------------

``signoff run signoff/lira_imc.toml --only slack,electrical,ir -j 8`` with
an ``--out`` of its own, on ``base/6_final.odb`` and GDS (the commit before
the pending rows changed), 36 minutes::

    OPEN  electrical   16 of 19 items passed, 1720 s
            fail slew/func/SS: 10 pins over; worst u_compressor/e2_line[506]$_DFF_P_/D 0.3328 ns (at most 0.32),
                 u_compressor/place24912/A 0.3262 ns (at most 0.32)
    OPEN  slack        49 of 54 items passed, 1727 s
            fail setup/func/SS: -0.055836 ns (at least 0), u_buffer_ctrl/rd_replay$_SDFF_PP0_/QN to
                 u_compressor/e1_line[236]$_DFF_P_/D; 16 of 47741 endpoints miss, by 0.3127 ns in all
            fail hold/func/FF: -0.004984 ns (at least 0), u_probe/slot1[31]$_DFFE_PP_/QN to
                 u_compressor/e2_line[354]$_DFF_P_/SI; 9 of 47737 endpoints miss, by 0.01783 ns in all
    FAIL  ir           2 of 3 items passed, 2137 s
            fail pending/*: nothing fails under the pending row lira_imc:ir: remove the row

The same setup and hold misses stand in mbist, and the hold misses in
shift; the slew misses are the same 10 pins in every mode.

- Static IR drop passes: 14.5 mV (2.06%) on VDD and 14.7 mV (2.10%) on VSS
  against 3%, with the worst pins at the north-east corner of the core
  (about 367, 153 um), no longer over the buffer register files (route 6:
  78.6 mV and 73 mV at ``u_buf_2``). The buffer group's own M6 and M7
  straps and the denser core M8 straps (77b466f, e5a2282) account for the
  change. The pending row ``lira_imc:ir`` is removed.
- Hold: the input-port margin did its work, since no ``ev_data`` path
  misses (route 6: 23). The 9 endpoints that miss by up to 5.0 ps at FF are
  scan-in pins of ``u_compressor`` flops, fed from the neighbour on the
  chain, where the global-route repair had read at least +15.0 ps.
- Setup: the worst path runs from ``u_buffer_ctrl/rd_replay`` through an
  AND2 into a chain of four placement buffers in ``u_ingress``
  (``place20724`` BUFx5, ``place20723`` BUFx3, ``place20722`` and
  ``place20721`` BUFx2), each driving 15 to 22 pins at 150 to 170 ps of
  slew and 120 to 133 ps of delay, and on to ``u_compressor/e1_line``.
  The launch clock arrives 66 ps after the capture clock on this pair,
  43 ps of which the reconvergence credit gives back.
  The global-route repair had read +61.8 ps, so its estimate was 118 ps
  optimistic on this path (route 6: 73 ps on the worst path).

The ECO stage's own extraction of the same layout (its timing step,
``6_0_timing_before.log``) reads exactly sign-off's figures::

    eco before   slow  setup WNS   -55.84 ps  TNS    -312.73 ps  hold WNS    21.38 ps  TNS       0.00 ps
    eco before   fast  setup WNS   215.75 ps  TNS       0.00 ps  hold WNS    -4.98 ps  TNS     -17.83 ps

Full sign-off run and ECO round
-------------------------------

With the ``ir`` row removed and the slack and electrical rows set to these
figures (e13fd29), ``signoff run signoff/lira_imc.toml -j 8 --record``
started on route 8's layout at 03:57 and ended after 2.7 hours (the
routing check and the four constraint audits, one session per mode at SS,
took most of it, beside the ECO stage's repair)::

    PASS  routing      6 of 6 items passed, 9150 s
    PASS  exceptions   3 of 3 items passed, 9689 s
    PASS  clocks       24 of 24 items passed, 9692 s
    PASS  constrained  26 of 26 items passed, 9692 s
    PASS  sdc          33 of 33 items passed, 9698 s
    SIGNOFF OPEN lira_imc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

Slack and electrical hold the figures above. Every other check passes:
lock, size, placement, structure, design, grid, bench (workload 0.817),
crossings, coverage (99.3% of lines, 99.1% of branches), equiv, lvs,
gatesim, rtl, parasitics, power (201.0 mW at TT), corners, macros, ir,
drc, mutants (28 of 30, 20 of 20 in control), routing (no rule violation,
open or short over 132,528 signal nets, 1,612,024 um of wire), exceptions,
clocks, constrained, sdc and goals. The clocks check's port skew at SS is
49.8 ps over 3,335 clk port registers (``u_write_out/out_record[174]``),
0.2 ps inside its 50 ps limit (route 6: 30.9 ps), so a later tree or ECO
can break it; clock-pin slew is 52.8 ps at TT. The run wrote its figures
to ``runs/signoff.csv``.

The ECO stage (``make eco FLOW_THREADS=8``, flow of 36d5a98) ran beside it
up to its router. Its repair step on the extraction::

    eco: 10 pins over their slew limit
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 64 buffers in 68 nets.
    eco: 0 pins over their slew limit after repair_design
    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    [INFO RSZ-0051] Resized 21 instances: 3 up, 0 up match, 0 down, 18 VT
    [INFO RSZ-0046] Found 883 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1230 hold buffers.
    eco repaired slow  setup WNS    18.83 ps  TNS       0.00 ps  hold WNS    28.94 ps  TNS       0.00 ps
    eco repaired fast  setup WNS   215.75 ps  TNS       0.00 ps  hold WNS    15.00 ps  TNS       0.00 ps
    eco: 1294 cells added, 1907 resized or moved, 6651 nets with new guides
    eco: wires of 131372 nets destroyed, guides kept

The hold repair added 1,230 buffers for 9 endpoints that miss, since its
15 ps margin takes in every endpoint under 15 ps at FF (883). The router,
which routes every signal net again, was held (SIGSTOP) while the sign-off
run's sessions used the memory, since the two together would not fit in
47 GB and the swap file. At about 2.7 hours for a full route, the round
could not end within this session.

Next: the ECO round's routing (``make eco``, which restarts the round from
its timing step), its final report, and the full sign-off on
``eco/6_final.odb`` with ``[files]`` and ``LAYOUT_STAGE`` set to the ECO's
layout. A smaller hold margin in the ECO (5 ps would take in far fewer than
883 endpoints) and routing only the changed nets would shorten the round;
route 5's rounds stopped on DRT-1231 when only changed nets were routed
(``runs/route-5-eco.rst``), so that needs a way past pins without access.
Why the global-route estimate read 118 ps more setup slack than the
extraction on the worst path is not yet found; the clock-tree and
buffer-chain nets of that path are where to look.
