Placement 1: first full-size placement
=======================================

Run: ``make place`` on the first complete RTL (BUFFER_DEPTH 48), four
threads, outline 386.10 x 154.44 um from the first synthesis at 52%.
Timing from ``flow/scripts/mode_timing.tcl`` with placement parasitics and
ideal clocks, worst of the slow and fast corners.

The design placed without illegal macros and with 1.5% of the placer's
tiles overflowed on its last routability pass, but setup was far off:

====================  ==============
figure                value
====================  ==============
cells at placement    116,001
scan flops            21,999
utilization           56.2%
setup WNS (func)      -862.7 ps
setup TNS (func)      -1,054,113 ps
setup WNS (mbist)     -862.7 ps
setup WNS (shift)     +297.1 ps
hold WNS (func)       +0.21 ps
SLVT share            13.3%
====================  ==============

Worst slack by unit, read from the placed database (endpoints with negative
slack in brackets):

===============  ========  ======
unit             worst     count
===============  ========  ======
u_meta_pipe      -862.7    417
u_spill          -862.7    60
u_miss_queue     -851.2    1,081
u_ingress        -725.0    12
u_buffer_ctrl    -382.1    2,200
u_probe          -324.9    396
u_write_out      -65.4     338
u_compressor     -44.2     1
===============  ========  ======

Cause
-----

The worst path ran from ``u_miss_queue/active_valid`` through the miss
queue's page compare, the metadata pipeline's tag compare, the E0 choice in
``u_ingress`` and back into the pipeline to the spill write pointer, 1.81 ns
in all. The E0 slot was chosen in the same cycle from combinational requests
of four units, and every unit then used the choice. The buffer's allocation
path had the same shape (input queue head, miss-queue compare, E0 choice,
free-entry search). ``mf_wb_ready`` fanned out to the data muxes of a
shifting write-through queue.

Fix
---

The E0 choice was made from registered requests only, so a replay that
cannot take its slot leaves E0 idle for a cycle. The E4 record update is
forwarded to E1 through a register and merged in E2. The slot-size sums were
split over E2 to E4. The buffer read port is chosen in three registered
steps, and the write-through queue became a ring with an output register.
Placement 2 shows the result.
