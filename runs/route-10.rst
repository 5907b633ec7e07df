Route 10: the mended RTL, SRAM hold margin at global route
==========================================================

Route 10 is ``make final FLOW_THREADS=8`` from an empty build folder on the
RTL of 66de1cb (started at 2009d7b, which has the same RTL, constraints and
flow up to the tree; the global-route stage ran from c87ff69). It carries
the RTL round that followed route 9 (page hold, the probe's bound on the
read port, the fill's bound behind an E1 hold, the ring emptied by a size
write) and one flow change:

- SRAM hold margin. Route 9's extraction read -16.5 ps of hold at FF on 47
  write-data pins of the record SRAMs, which the global-route repair had
  left 15 ps above zero on the estimate. For that repair every SRAM clock
  pin (``clk``, and ``wclk`` and ``rclk`` of the register files, 26 pins)
  now carries 30 ps more hold uncertainty, taken off again after it
  (``flow/scripts/grt_pre.tcl``, ``grt_post.tcl``). The first start of the
  stage stopped at once, because the script looked for ``clk`` only and the
  register files have none; c87ff69 takes all three names.

Stages
------

=================================  =========  ===========
step (flow logs)                   elapsed    peak memory
=================================  =========  ===========
synthesis (1_2_yosys)              3.3 min    0.5 GB
floorplan (2_1 to 2_4)             2.6 min    1.2 GB
global placement (3_1 to 3_3)      12.1 min   2.3 GB
legalization (3_4, 3_5)            2.3 min    1.4 GB
clock tree and repair (4_1)        31.5 min   3.7 GB
global route and repair (5_1)      155.0 min  6.0 GB
detailed route (5_2)               77.5 min   49.0 GB
fill, merge and final report       9.3 min    5.7 GB
=================================  =========  ===========

The tree stage and the first part of the global-route stage ran beside a
second layout of a timing variant (route 11 below) and a ``make ci`` on a
clean clone.

Placement and clock tree
------------------------

On the placed database (``3_place.odb``, ``flow/scripts/mode_timing.tcl``)
func reads -87.3 ps of setup (TNS -55,031 ps) and +0.8 ps of hold. The
worst paths run from the input queue's page bits through the miss queue's
page compare, the E0 admission and the take of a buffer entry into every
entry's flags::

    u_buffer_ctrl/entry[45].retry_entry_q$_SDFFE_PP0P_/D   945.80 1033.13  -87.33 (VIOLATED)
    u_buffer_ctrl/entry[34].pred_ok$_SDFFE_PP0P_/D         946.87 1033.60  -86.74 (VIOLATED)

The take arrives at about 640 ps and fans out to the flags and links of all
48 entries. The tree stage's repair then reached::

    [INFO RSZ-0032] Inserted 10661 hold buffers.
    worst slack max -30.34
    worst slack min 8.34

(route 9: -57.6 ps and 7,492 hold buffers).

Global route
------------

Global routing before repair gave 1,860,181 um with no overflow (route 9:
1,846,414 um). ``repair_design`` added 410 buffers in 263 nets. The setup
repair, aiming at 50 ps, began at -91.8 ps and ended at +7.3 ps with 1,841
endpoints under the margin (route 9: -76.9 to +8.5 ps)::

    final |       0 |    1245 |       97 |     11 |    60 |    +0.1% |    7.332 |   -36351.4 |        0.0 |   1841 | u_write_out/dw_data\[227\]$_DFFE_PP_/D

The hold repair found 4,182 endpoints under its margin with the SRAM
uncertainty on. Its worst, at ``u_buf_0/u_macro/wdata_in[8]``, stood at
-10.5 ps from its 370th iteration to beyond its 2,500th while the total
fell from -7,288 to -46 ps, and it ended after 4,320 iterations at +9.0 ps
with the uncertainty still on, that is 39 ps above zero hold at the SRAM
inputs on the estimate, short of its 15 ps margin there::

    final |       0 |     131 |            0 |    +1.3% |   9.029 |   0.000 | u_buf_0/u_macro/wdata_in[16]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 8392 seconds: repair_timing -setup_margin 50 -hold_margin 15 -repair_tns 20 -skip_last_gasp -verbose

The stage took 2.6 hours (route 9: 1.5), 2.3 of them in this repair, and
ended at 139,911 cells with no overflow and no antenna violation.

Detailed route
--------------

The detailed router cleared every violation in nine passes (51,432,
11,057, 9,363, 369, 19, 5, 2, 2 and 0) in 77.5 minutes on eight threads,
with 1,620,656 um of wire and 1,766,985 vias (route 9: twelve passes,
82.7 minutes, 1,612,716 um). It peaked at 49.0 GB, about 6 GB of it in
swap. The layout picture is ``runs/route-10.png``.

Route 11
--------

Route 11 ran the same flow on six threads with one RTL change on top
(3ee4f65, not on main): buffer entries clear their flags and links when
freed rather than when taken, which takes the late take out of most of the
entries' logic. Its tree stage read -29.2 ps and +9.2 ps, and its
global-route setup repair went from -110.9 to +5.6 ps. It was stopped in
its hold repair, once route 10's setup repair had ended within 2 ps of it,
so that route 10 could go on alone.

Sign-off
--------

``signoff run signoff/lira_imc.toml --only slack,electrical,clocks -j 10``
on the final layout (``base/6_final.odb``, with the extraction that sign-off
makes itself). Setup is met in every mode and corner, hold at SS too, and
hold at FF misses by 0.05 ps on one endpoint in each mode, an input-port
path through the input buffer (route 9: -16.5 ps at FF on 47 SRAM pins;
every SRAM input now meets hold)::

    OPEN  slack        51 of 54 items passed, 933 s
            fail hold/func/FF: -5e-05 ns (at least 0), ev_data[80] to u_ingress/u_queue/slot1[120]$_DFF_P_/D; 1 of 47987 endpoints miss
    FAIL  electrical   19 of 20 items passed, 931 s
            fail pending/*: nothing fails under the pending row lira_imc:electrical: remove the row

======  ======================================================  ==================
corner  worst setup (func)                                      worst hold (func)
======  ======================================================  ==================
SS      +14.9 ps, ``slot1[27]`` to ``entry[9].pred_ok``         +17.9 ps
FF      +224.7 ps                                               -0.05 ps
======  ======================================================  ==================

The worst setup path is the one that placement showed: the page compare
of the input queue against the miss entries, the E0 admission and the
take of a buffer entry into its links. Electrical passes every item, so its
pending row went. The missed hold path is ``ev_data[80]`` through
``input1134`` (BUFx2, LVT) into ``slot1[120]``, whose input budget the
global-route repair had lowered by 10 ps; a Vt swap of that buffer or one
hold buffer would cover it, and no ECO round has run on route 10.

A ``make checks-final FLOW_THREADS=4`` started beside sign-off took the
thread count as a changed setting and began to rebuild the flow from
synthesis in the same build folder. It was stopped in global placement.
Its synthesis and floorplan matched route 10's (the same database hashes,
``dd0f1d4e`` and ``6dcd2d33``), and the routed layout and its files were
not touched, but the placement files and the stage stamps in that build
folder now belong to the stopped run, so ``make checks-final`` has not run
on route 10.

The other checks ran as a second ``signoff run --only`` with ``-j 12`` and a
folder of its own (every check but lock, design, bench, coverage, mutants,
slack, electrical and clocks). These passed on route 10's layout::

    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  crossings    9 of 9 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  gatesim      24 of 24 items passed, 1006 s
    PASS  macros       15 of 15 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  lvs          7 of 7 items passed, 1330 s
    PASS  parasitics   3 of 3 items passed, 1408 s
    PASS  corners      14 of 14 items passed, 1408 s
    PASS  power        4 of 4 items passed, 1411 s
    PASS  rtl          7 of 7 items passed, 1464 s

Rebuilt and frozen are not applicable (no view and nothing frozen), and so
is antenna (the kit has no antenna rules).

The clocks check ended after 99 minutes with 22 of 24 items passed. The
port registers spread beyond the 50 ps limit at SS::

    fail port_skew/func/SS/clk: 0.056338 ns (at most 0.05), u_write_out/dw_data[10]$_DFFE_PP_/CLK at 0.5095, mean 0.5659; 218 of 3334 port registers over

The same holds in mbist (route 8: 49.8 ps). The tree balances every flop to
one target, and the port registers have no spine of their own.

Threshold-swap ECO (flow variant ``vt``)
----------------------------------------

Both misses were mended on the routed database by ``make vt``
(``flow/vt.mk``, ``flow/scripts/vt_eco.tcl``), which changes cells only to
their twins of another threshold flavour. ASAP7's twins share footprint,
pins and pin shapes, so no cell moved and no wire changed; the flow's final
steps then wrote the variant's extraction and GDS. The stage reads the
routing stage's extraction (``base/6_final.spef``) for the slow and the fast
corner; its own figures before any swap equal sign-off's at SS (setup
+14.93 ps, port registers from 509.52 ps against a mean of 565.89 ps) and
read hold at FF 0.64 ps worse (-0.69 ps).

The early port registers are the three gated branches of the tree:
``u_ingress/u_queue/u_gate0`` and ``u_gate1`` (the slot registers, 394 and
386 of them under 525 ps) and ``u_write_out/u_gate_dw`` (the DRAM write
register, 376), which the tree builder balanced about 45 ps ahead of the
free branches. An LVT-to-RVT swap of a leaf buffer of these branches
delays its registers by about 8.5 ps at SS. Four rounds swapped 97 clock
buffers (the 86 leaves of the first round, then eight, two and one more,
a swapped leaf passing the next swap to its parent)::

    vt: clk at slow: ... from 509.52 ps (u_write_out/dw_data[10]$_DFFE_PP_/CLK) ... port skew 56.37 ps; 619 early ... by more than 46.00 ps
    vt: clk at slow: mean arrival 566.23 ps ... from 520.27 ps (u_ingress/u_queue/slot0[440]$_DFF_P_/CLK) to 598.39 ps ...; port skew 45.96 ps; 0 early and 0 late by more than 46.00 ps

The later capture at the slot registers took 2.4 ps of hold from two
input paths at FF. The hold round then swapped four buffers to RVT: the
input buffers ``input1134`` (``ev_data[80]``) and ``input976`` and the
hold buffers ``hold49669`` and ``hold48735``. ``slot0[120]`` stays under the
stage's 3 ps margin, since its path has no other cell. The stage's log
(``build/flow/logs/asap7/lira_imc/vt/6_0_vt.log``)::

    vt before  slow  setup WNS    14.93 ps  TNS       0.00 ps  hold WNS    17.33 ps  TNS       0.00 ps
    vt before  fast  setup WNS   224.36 ps  TNS       0.00 ps  hold WNS    -0.69 ps  TNS      -0.69 ps
    vt skew    slow  setup WNS    14.96 ps  TNS       0.00 ps  hold WNS     9.72 ps  TNS       0.00 ps
    vt skew    fast  setup WNS   224.34 ps  TNS       0.00 ps  hold WNS    -3.10 ps  TNS      -3.68 ps
    vt: no cell on the hold path to u_ingress/u_queue/slot0[120]$_DFF_P_/D could be swapped
    vt after   slow  setup WNS    14.96 ps  TNS       0.00 ps  hold WNS    21.54 ps  TNS       0.00 ps
    vt after   fast  setup WNS   224.34 ps  TNS       0.00 ps  hold WNS     0.57 ps  TNS       0.00 ps
    vt: port skew of clk at slow after the swaps: 45.96 ps (limit 50 ps)
    vt: pins over their slew limit: 0 before, 0 after

The 101 swaps are listed in ``route-10-vt-swaps.txt`` (copied from
``build/flow/reports/asap7/lira_imc/vt/6_0_vt_swaps.txt``). The stage took
about 5 minutes on eight threads, the flow's final report (with its new
extraction) 9 minutes and the GDS merge 22 seconds.

Before it runs, the stage requires every driver that has a load to be
annotated by the extraction. On route 10 it finds 2,261 unannotated
drivers, all without a load: 2,229 dummy loads of the tree, whose outputs
have no net, and 32 unread AHB inputs. Run on a copy of the extraction
with the net of ``input1134`` left out (as the variant ``vtbad``), it
stopped with an error::

    vt: 2262 unannotated and 0 partially annotated drivers; 1 of them drive a net with loads
    Error: vt_eco.tcl, 106 vt: no full parasitics for input1134/Y in .../bad_missing_net.spef

The build folder's placement and tree files, which the stopped
``checks-final`` had overwritten, were rebuilt with ``make cts
FLOW_THREADS=8``: its tree stage again inserted 10,661 hold buffers, and
the stamps of every stage from synthesis to the final stage read the
hashes of route 10's own, so ``make`` takes route 10 as built.

Final checks and views on the vt layout
---------------------------------------

``make checks-final FLOW_THREADS=8`` on the vt layout (the stage stamps
unchanged, so no stage ran again). ``check-design`` passed 14 of 15 items::

    pass  utilization (60.6% of the core in standard cells and macros)
    pass  slvt_share (18350 of 139911 cells, 13.1% by count (at most 35%), 9.3% by area, 101 RVT, 0 of neither LVT, SLVT nor RVT)
    pass  scan_balance (chains of 1436 to 1437 flops, spread 0.07% (at most 2%))
    pass  clock pin slew typ (worst 57.1 ps at u_probe/u_gate_answer/u_icg/CLK over 23164 pins (at most 60 ps))
    FAIL  port registers clk slow: 3308 registers, latency 554.2 to 634.5 ps, mean 584.3 ps, furthest 50.2 ps from the mean at u_probe/slot1\[1\]$_DFFE_PP_/CLK (at most 50.0 ps)

The failing item is the project's own port-register measure: the late
latency of its 3,308 port registers against their own mean. The ECO moved
1,160 early registers about 9 ps later, which raised that mean by about
3 ps, and the latest register (``u_probe/slot1[1]``, untouched) now reads
0.2 ps beyond 50 ps from it. Sign-off's port skew measures each register's
arrival against the mean of all the clock's registers, which the port
budgets count from; that figure is 46.0 ps. The item stays in as a listed
miss. At typical and fast it passes (38.3 and 32.1 ps).

``make check-scan-shift`` on the vt layout (run by hand after
``check-design`` stopped ``checks-final``) passed: 16 chains of 1,436 to
1,437 flops traced in the final netlist, each flushed and shifted with a
pattern; the copy with chain 7 cut failed.

``make views FLOW_THREADS=8`` then ``make check-views`` on the vt layout
wrote every view and passed 17 of 17 checks (ports of the DEF, LEF, both
Liberty views, netlist and pin order; supply pins; chain list; LEF size and
pins; GDS top and box; clock-to-output 960.1 ps at ``dw_loc[2]``, leaving
472.6 ps outside against the 380 ps budget; input setup leaving 426.5 ps
outside). The LEF with ``ev_addr[5]`` moved and the chain list with a flop
renamed failed, as they must.

A ``make views FLOW_THREADS=4`` started first took the thread count as a
changed setting and began synthesis again, deleting the synthesis results
for about four minutes while the first sign-off run went on (its equiv and
gatesim had already passed). It was stopped, and ``make synth
FLOW_THREADS=8`` wrote the same database again (``dd0f1d4e``), so every
stage stamp again reads route 10's hash.

Full sign-off on the vt layout
------------------------------

``signoff run signoff/lira_imc.toml -j 12`` with its own ``--out``, on the
vt layout (``vt/6_final.odb`` and ``.gds``) and an empty
``signoff/pending``, 01:14 to 03:06 UTC. A first full run, started with
route 10's two pending rows, was stopped after 25 checks once its slack
check had passed every item and asked for the slack row to go. Every check
of the second run passes but ``record``, whose figures in
``runs/signoff.csv`` were route 8's::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  crossings    9 of 9 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  grid         7 of 7 items passed, 540 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  equiv        6 of 6 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1160 s
    PASS  macros       15 of 15 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  power        4 of 4 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1342 s
    PASS  parasitics   3 of 3 items passed, 1443 s
    PASS  electrical   19 of 19 items passed, 1444 s
    PASS  slack        54 of 54 items passed, 1448 s
    PASS  corners      14 of 14 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1533 s
    PASS  exceptions   3 of 3 items passed, 6133 s
    PASS  constrained  26 of 26 items passed, 6134 s
    PASS  clocks       24 of 24 items passed, 6134 s
    PASS  sdc          33 of 33 items passed, 6137 s
    PASS  routing      6 of 6 items passed, 6701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 20551, recorded as 19710 (within 394)
            fail excepted_endpoints: 1260, recorded as 1138 (within 0.02)
            fail setup_slack_ns: 0.014962, recorded as -0.055836 (within 0.02)
    SIGNOFF FAIL lira_imc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures: setup +14.96 ps at SS and hold +2.20 ps at FF, in every mode
(``ev_data[80]`` to ``u_ingress/u_queue/slot0[120]``); port skew 45.93 ps at
SS in func and mbist (``u_ingress/u_queue/slot0[440]`` at 520.3 ps against a
mean of 566.2 ps, 0 of 3,334 port registers over), clock-pin slew 48.1 ps
at TT; static IR drop 2.05% on VDD and 1.84% on VSS; 202.1 mW on the
workload at TT; 1,620,656 um of wire, no open, short or rule violation;
1,260 endpoints under 14 exceptions (route 8: 1,138). The layout picture is
route 10's (``route-10.png``), since no wire changed.

The ``record`` figures were then renewed for the three checks that moved
(placement, slack, exceptions) by ``signoff run --only
placement,slack,exceptions --record``; see below.

``signoff run --only placement,slack,exceptions --record -j 12``, 03:19 to
04:54 UTC, renewed those checks' figures in ``runs/signoff.csv`` (setup
0.014962 ns, hold 0.002196 ns, cell area 20,551.4 um2, 1,260 excepted
endpoints) and passed placement (4 of 4), slack (54 of 54) and exceptions
(3 of 3). With the renewed figures the full run's three record misses lie
within their bounds; no full run has run since.
