Placement 2: registered E0 choice
=================================

Run: ``make place FLOW_THREADS=6`` on the RTL with the E0 choice from
registered requests (between the first core commit and the timing-fix
commit), 47 minutes. Timing as in placement 1.

=====================  ==============  ==============
figure                 placement 1     placement 2
=====================  ==============  ==============
cells at synthesis     --              108,822
setup WNS (func)       -862.7 ps       -192.6 ps
setup TNS (func)       -1,054,113 ps   -47,323 ps
hold WNS (func)        +0.21 ps        +0.34 ps
design area            32,532 um2      32,291 um2
=====================  ==============  ==============

The tool's summary for the func mode::

    mode func, worst of the slow and fast corners
    worst slack max -192.57
    tns max -47322.51
    worst slack min 0.34

The worst endpoints were the probe's answer slots
(``u_probe/slot2[16]``, -192.6 ps) behind the two-port line search, and the
32-bit event counters in ``u_core_regs``, whose increment pulses arrive late
from the core. ``signoff run --early`` on this database passed lock,
placement (taps), exceptions, constrained (26 items) and sdc (33 items), with
145,470 timed endpoints.

Fix: the probe and buffer search paths were shortened further in the RTL,
and the counters now register their pulses and carry between 16-bit halves
from a flag set one increment ahead. Placement 3 is the run on that RTL.
