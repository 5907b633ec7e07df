Placement 7: the frozen RTL
===========================

Run: ``bash .ci/run`` on a clean clone of commit 845e329 with an empty home
folder, which runs ``make ci FLOW_THREADS=8``: the test command, synthesis,
floorplan and global placement, the floorplan check, the early check and the
three project checks. It ended with exit code 0 after about 80 minutes. The
RTL is the frozen RTL of 9d8a07a. Timing was read afterwards from its placed
database with ``flow/scripts/mode_timing.tcl``, as in placement 3.

=====================  ==============  ==============
figure                 placement 6     placement 7
=====================  ==============  ==============
cells at synthesis     --              110,773
flops                  22,709          22,757
utilization, synth.    --              52.4%
setup WNS (func)       -44.3 ps        -3.47 ps
setup TNS (func)       -5.68 ns        -20.3 ps
setup WNS (mbist)      -44.3 ps        -3.47 ps
setup WNS (shift)      +275 ps         +264.4 ps
hold WNS (func)        -0.04 ps        -0.04 ps
SLVT share             14.1%           14.3%
=====================  ==============  ==============

The worst endpoints are the buffer's age bits and allocation register
(``age_row[44].age_bit[47]``, -3.47 ps, and ``alloc_entry[0]``, -3.14 ps).
The DRAM write data path of placement 6 is no longer among them, although
the RTL differs from placement 6 only in the stored-form gates' enable, so
part of the gain is the spread between placements, which was about 50 ps
between placements 4 and 5.

The project checks on this database: check_floorplan 110 of 110 (and the
moved-pin case failed as it must), ``signoff run --early`` passed lock (not
applicable outside the project folder), placement, sdc, constrained and
exceptions, the four-state reset check passed (and failed on the write-out
stage without reset), the design report passed (utilization 55.9% of the
core, SLVT 14.3% of 113,411 cells, chains of 1,422 to 1,423 flops), and the
scan shift passed through all 16 chains (and failed on chain 7 cut).
