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

The first pass left 53,341 violations (route 8: 56,187), most of them
eolKeepOut, Recheck and Short on M2 to M4, as before.
