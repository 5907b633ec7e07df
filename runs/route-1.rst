Route 1: the trial netlist through the clock tree and global routing
===================================================================

Run: ``make final FLOW_THREADS=8`` from the placed database of placement 3
(RTL of commit fb1522f), with the flow scripts of commits cb52089 and
ed9a670, started five times between 20:42 and 00:30. It reached global
routing and stopped there. Each attempt and what it changed is below. The
tool's own lines are quoted from the stage logs.

Detailed placement
------------------

The first attempt failed in detailed placement after 26 minutes::

    [INFO DPL-0034] Detailed placement failed on the following 3103 instances:
    Error: detail_place.tcl, 38 DPL-0036

The failing cells were mostly the collar muxes (790 of the first 1,000 were
AO21x2) in the SRAM pin channels, at y = 90 to 150 um. The channels carry a
partial blockage at 40% density, which steers global placement, but the
detailed placer treats every blockage that is not soft as solid. The cells
had no legal site within reach. ``flow/scripts/drop_blockages.tcl`` now
removes the seven channel blockages before legalization (``PRE_RESIZE_TCL``),
and detailed placement then took 2.5 minutes with no violation.

Clock tree
----------

``flow/scripts/cts_pre.tcl`` takes the 26 SRAM clock pins off the clock net
and sets clock wires to M5. The tree builder then built the register tree of
``clk`` and the gated subtrees behind 151 clock gates in 63 seconds, and
inserted 78 delay buffers to balance the gated and free branches.
``flow/scripts/cts_post.tcl`` feeds each SRAM from a BUFx12 placed at its
clock pins, driven from the nearest buffer one level above the leaves. A first
trial with a BUFx4 driven from a leaf gave 162 ps of slew at the register
file's clock pins and 116 ps of hold violation at its data inputs. The BUFx12
from one level up gave 48 ps of slew and 35 ps of hold violation, which hold
repair then takes.

On a trial tree of the same database, without repair, the clock reached the
flops 480 to 570 ps after the port and the ``hclk`` flops after 75 to 90 ps.
The worst setup path then ended at a clock gate, since a gate's clock pin is
reached 200 to 280 ps before the flops it feeds::

    u_buffer_ctrl/entry[46].u_gate_addr/u_icg/ENA (ICGx1_ASAP7_75t_L) 1345.63 1576.69 -231.06 (VIOLATED)

Fifty gates in ``imc_buffer_ctrl``, 16 in ``imc_spill``, 8 in
``imc_miss_queue``, 2 in ``imc_write_out`` and 2 in ``imc_ingress`` missed
setup at their enable.

Repair after the tree
---------------------

Setup repair on the worst fifth of the 3,048 failing endpoints took the worst
slack from -231 to -131.3 ps in about 280 moves, then stayed there for 40
minutes::

    [INFO RSZ-0094] Found 3048 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 609 out of 3048 (20.00%) violating endpoints...
      1900* | ... | -131.271 |   -70206.1 |  -76911.4 |   3048 | u_spill/_12344_/D

A bound of 500 iterations did not stop it, so the run after the tree now
repairs hold only, and setup is left to the RTL.

Hold repair found 16,973 failing endpoints, most of them scan inputs::

    [INFO RSZ-0046] Found 16973 endpoints with hold violations.
      3560 |  0 |  6041 |  0 |  +1.3% | -79.976 | -83390.773 | u_compressor/e1_line[222]$_DFF_P_/SI

The chains are stitched by place before the tree exists, so most links join
flops on different leaves, and 5% derating of a 500 ps insertion leaves them
up to 80 ps short. Repair had placed 6,041 buffers in 17 minutes with most
links still to go. With the scan links left out, hold repair found 5,618
endpoints and placed 12,194 buffers, mostly at the metadata fill inputs and
the SRAM data inputs. The clock tree stage then ended at::

    worst slack max -253.21
    worst slack min 9.30
    tns max -164926.16

The scan links are now reordered along the tree before repair
(``flow/scripts/scan_reorder.tcl``). On the trial tree this cut the links
between leaf nets from 17,948 to 2,324, and the failing scan-input holds in
shift at the fast corner from 6,640 to 95.

Global routing
--------------

Global routing used 40.6% of the derated resources and still stopped on
congestion after 30 rounds and 45 minutes::

    Total          7297280       2964672           40.63%            10 / 11 / 72
    [ERROR GRT-0116] Global routing finished with congestion.

The 72 overflows lay in a few global cells over the buffer macros, at
x = 136 to 144 um and y = 98 to 114 um, on horizontal layers. Global routing
now stops after five rounds and keeps its result for the detailed router.

Second and third start of global routing
----------------------------------------

The second start (commit 97b63e0 with ed9a670's settings) built the tree
again with the scan chains reordered before repair::

    Scan reorder: 16 chains of 1405 to 1406 flops (22488 in all), spread 0.07%, 18149 -> 2325 links across leaves, ...
    [INFO RSZ-0046] Found 5736 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12172 hold buffers.
    worst slack max -263.95
    worst slack min 8.73

Hold repair now covered the scan links and needed only 118 more endpoints
than with the links left out. Global routing, allowed to keep congestion,
then dropped the double-spacing rule of one clock root net every five rounds
(``GRT-0273``, six nets in 40 minutes) and was stopped. The third start
(05a734a, on the same clock-tree database) took the 326 non-default rules off
first. It ended five rounds with 120 overflows, mostly on M4 and M2, and the
flow's incremental route after power recovery then stopped on them::

    Total          7297305       2811356           38.53%             7 /  1 / 120
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 9%
    [ERROR GRT-0116] Global routing finished with congestion.

The platform reserves 25% of the tracks of every layer. The reserve is now
10% (``flow/scripts/grt_pre.tcl``, 20607f1), which has not been run yet.

What this run decided
---------------------

- Channel blockages come off before detailed placement.
- The SRAM clock buffer is a BUFx12 fed from one level above the leaves.
- Setup closes in the RTL, not in repair. The clock gates' enables need to
  come from registers, since the gate's clock is 200 to 280 ps early.
- The scan chains are reordered along the tree before hold repair.
- Global routing keeps a result with a few overflows, without the clock
  nets' non-default rules, and with a 10% track reserve.
