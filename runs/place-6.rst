Placement 6: the merged RTL before the freeze
=============================================

Run: ``make place-timing FLOW_THREADS=4`` on commit 6f1fa8f, about 45
minutes. Timing as in placement 3: func mode, slow and fast corners,
placement parasitics, ideal clocks, no repair. The RTL holds the probe, buffer
and spill changes of placement 5, the miss-entry replay changes that raised
the workload from 0.603 to 0.780 evictions per cycle, and three more fixes:

- the buffer looks up the predecessor's flags in E2 and registers them for
  E3, which took the 48-entry lookup off the E3 decision and the spill
  allocation (the worst path of placement 5, -63.3 ps)
- the fill check compares pages and sets a cycle ahead, against the next
  active page of the miss queue (``e2_tags`` was -25.8 ps)
- every clock gate's enable comes from a register or a registered superset
  of the late load condition

=================  ==============  ==============
figure             placement 5     placement 6
=================  ==============  ==============
setup WNS (func)   -63.3 ps        -44.3 ps
setup TNS (func)   -3.04 ns        -5.68 ns
setup WNS (shift)  +276.2 ps       +275 ps
hold WNS (func)    +0.29 ps        -0.04 ps
=================  ==============  ==============

Worst slack at flop endpoints by unit, func (ps): ``u_write_out`` -44.3
(210 endpoints, ``dw_data``), ``u_miss_queue`` -30.4 (24), ``u_buffer_ctrl``
-11.5 (5), ``u_meta_pipe`` -0.7 (2); every other unit is positive
(``u_probe`` +5, ``u_spill`` +63, ``u_compressor`` +70, record SRAM pins +32
or more).

Setup slack at the clock gates' enables with ideal clocks, worst of each
group, against about +250 ps needed once the tree makes the gate's clock early:

================================  =====  ===================  ==========
gate group                        count  route 1 (after tree)  placement 6
================================  =====  ===================  ==========
buffer ``entry[k].u_gate_addr``   48     -231                 +753.8
spill ``row[k].u_gate_row``       16     -214                 +732.7
miss ``entry[k].u_gate_tags``     8      -192                 +384.0
write-out ``u_gate_dw``           1      -133                 +672.8
write-out ``u_gate_out``          1      -133                 +529.2
buffer ``entry[k].u_gate_form``   48     --                   +210.7
================================  =====  ===================  ==========

The stored-form gates were then given an enable decoded a cycle ahead
(8f0ce58), which has not been placed yet. The worst path is new: moving
``dw_ready`` from the DRAM write register's clock gate into its data path put
it on the select of 560 muxes. A one-entry skid register ahead of the DRAM
write register would take it off. ``signoff run --early`` on this database
passed lock, placement, sdc, constrained and exceptions.

Placement 6 meets the trial netlist's target of -50 ps, by less than the
spread of about 50 ps seen between placements of nearly equal netlists.
