Placements 4 and 5: the probe, buffer and spill paths
=====================================================

Runs: ``make place-timing FLOW_THREADS=4`` on commits a022d6d (placement 4)
and 4e3f11f (placement 5), each about 45 minutes. Timing as in placement 3:
func mode, slow and fast corners, placement parasitics, ideal clocks, no
repair.

The changes: the probe registers its raw match vector and picks the newest
entry in a step of its own, so answers come six cycles after acceptance and
the E1 commit no longer feeds the pick. The spill row pick ignores the
allocation of the same cycle. The buffer computes both possible next entries
ahead of the take and keeps the allocated entry one-hot, and registers the
wait flag of the active miss entry. The spill write pointer step is
registered (from 8901ad4 on). In 4e3f11f an accepted write-through is tested
first in the entry's update, since registering its completion had cost two
mutants.

=================  ==============  ==============  ==============
figure             placement 3     placement 4     placement 5
=================  ==============  ==============  ==============
setup WNS (func)   -211.6 ps       -27.9 ps        -63.3 ps
setup TNS (func)   -62.6 ns        -1.13 ns        -3.04 ns
setup WNS (shift)  --              +332.7 ps       +276.2 ps
hold WNS (func)    +0.14 ps        +0.06 ps        +0.29 ps
=================  ==============  ==============  ==============

Worst slack at flop endpoints by unit (ps):

===============  ============  ============  ============
unit             placement 3   placement 4   placement 5
===============  ============  ============  ============
u_probe          -211.6        +33.0         +4.2
u_buffer_ctrl    -74.3         -27.9         -12.1
u_spill          -174.6        -13.0         -63.3
u_miss_queue     -54.6         +4.9          +8.0
u_meta_pipe      -7.5          -26.4         -32.3
===============  ============  ============  ============

The worst path of placement 5 starts at the metadata pipeline's ``e3_pred``,
runs through the predecessor lookup in ``imc_buffer_ctrl`` (about 400 ps)
and the E3 decision in ``imc_meta_pipe`` (about 350 ps and 90 ps of wire),
and ends at the spill allocation. The same path was -13 ps in placement 4,
so the spread between placements of nearly equal netlists is about 50 ps.
The bench passed 14 of 14 on both commits (workload 0.609 and 0.584 evictions
per cycle, probe latency 6 cycles).

Placement 4 met the target of -50 ps, placement 5 did not. The predecessor
flags have to be registered a cycle earlier, which needs the E2 predecessor
from the metadata pipeline.
