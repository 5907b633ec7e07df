Placement 3: RTL with the order fixes and split counters
========================================================

Run: ``make place FLOW_THREADS=6`` on commit fb1522f, 43 minutes. Timing as
in placement 1. The outline was not changed: standard cells at synthesis
came to 15,126 um2 against the 15,380 um2 the outline was derived from, so
cells and SRAMs fill 51.2% of the core.

=====================  ==============  ==============
figure                 placement 2     placement 3
=====================  ==============  ==============
cells at synthesis     108,822         108,797
setup WNS (func)       -192.6 ps       -211.6 ps
setup TNS (func)       -47,323 ps      -62,594 ps
hold WNS (func)        +0.34 ps        +0.14 ps
=====================  ==============  ==============

The tool's summary::

    mode func, worst of the slow and fast corners
    worst slack max -211.60
    tns max -62593.54
    worst slack min 0.14

Worst slack by unit (endpoints with negative slack):

===============  ========  ======
unit             worst     count
===============  ========  ======
u_probe          -211.6    394
u_buffer_ctrl    -201.8    750
u_meta_pipe      -174.6    31
u_spill          -174.6    58
u_miss_queue     -65.2     342
u_compressor     +93.1     0
u_ingress        +37.7     0
u_write_out      +60.0     0
u_core_regs      +154.5    0
===============  ========  ======

The counters in ``u_core_regs`` now pass with 154 ps to spare. The probe's
answer slots and spill-location register, behind the two-port line search
and the newest-match select of 48 entries, are the worst endpoints. Note
that this flow stops at global placement with the synthesis buffers taken
out and no repair, so these figures are before any timing repair.

``tests/check_floorplan.tcl`` passed 110 checks on this database: 22,488
flops in 16 chains of 1,405 to 1,406 flops, macros in the north row, pins
in order. ``signoff run --early`` passed lock, placement, exceptions,
constrained and sdc.

Next: the probe search and the buffer's newest-match select need one more
register stage, and the placement has to go through repair before the
5% target can be judged. Neither was done here.
