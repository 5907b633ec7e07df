Route 3: the frozen RTL through the clock tree
==============================================

Run: ``make final FLOW_THREADS=8`` on commit 4a0f82b (RTL of 9d8a07a),
started at 02:33 and cut by the end of the session in detailed routing.
Synthesis and floorplan were the ones built for it at 01:36. The placed
database had the same hash (c5163a5e) as the one of placement 7, which a CI
rehearsal made from a clean clone on the same thread count.

The clock-tree stage took 13 minutes::

    Scan reorder: 16 chains of 1422 to 1423 flops (22757 in all), spread 0.07%, 18344 -> 2267 links across leaves, ...
    [INFO RSZ-0046] Found 3591 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6918 hold buffers.
    worst slack max -136.25
    worst slack min 9.43
    tns max -54882.46

=====================  ==============  ==============
figure                 route 1         route 3
=====================  ==============  ==============
RTL                    fb1522f         9d8a07a
hold endpoints         5,736           3,591
hold buffers           12,172          6,918
setup WNS after tree   -264.0 ps       -136.3 ps
setup TNS after tree   -226.7 ns       -54.9 ns
hold WNS after repair  +8.73 ps        +9.43 ps
=====================  ==============  ==============

Both are the flow's own figures at the end of the stage, with scan_en free
and no setup repair. The database was then read in the func mode alone, at
the slow corner, with placement parasitics and propagated clocks
(``report_checks`` on ``4_cts.odb``): setup -155.6 ps and TNS -47.8 ns. Every
clock gate's enable now passes after the tree, the worst by unit being
+172.5 ps in ``imc_miss_queue`` and +198.8 ps in ``imc_write_out`` (route 1:
-231 ps in ``imc_buffer_ctrl``). The worst endpoints are:

- ``scan_out[14]`` at -155.6 ps. The port has the south budget of 380 ps in
  func, and the reordered chain ends far from its port.
- the buffer's age bits and allocation register, -80 to -87 ps, the same
  endpoints that were worst at placement 7 (-3.5 ps), now with the clock
  tree's skew on them.
- ``u_regs/hrdata_r[28]/SI`` at -137.6 ps in the ``hclk`` group: a scan link
  from a ``clk`` lockup latch into an ``hclk`` flop, which the func mode
  times as a synchronous crossing because ``scan_en`` held at 0 does not stop
  the scan input's setup check.

Hold in this read was -341 ps, on the scan links between the two clocks,
which the flow leaves to the shift mode and which the func mode reads as the
same synchronous crossing.

Global routing
--------------

With the clock nets' non-default rules taken off and a 10% track reserve,
global routing of the frozen RTL left no overflow after 2.6 minutes (pin
access took about 13 minutes before it)::

    Total          8726748       2703419           30.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1822461 um
    [INFO GRT-0014] Routed nets: 125768

What is next: keep each chain's ends near its ports in the reorder, bound
the scan links between clocks in the func and mbist modes (scan_en is held at
0 there, which a bench assertion can show), and take the age bits and the
allocation register a step further from the E0 grant.
