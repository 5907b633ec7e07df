Buffer depth and size
=====================

The first synthesis of the full RTL at BUFFER_DEPTH 48 gave 108,822 cells
(ORFS synthesis at the slow corner, LVT and SLVT, including 18 macros), of
which 22,416 are flops. The specification's estimate is about 50,000 cells
and the locked ceiling 100,000.

The buffer is the largest unit: about 25,000 cells at depth 48, of which the
age matrix is about 7,000, the eviction-side line search 5,600 and the probe
search 3,300. The compressor is about 13,400 cells, and the raw line it
carries through E1 to E4 accounts for 2,050 of its flops.

Depth 32 was run in the core's unit-level workload (every miss on a new
page): 0.71 evictions per cycle, against 0.81 at depth 48 and the goal of
0.8. The sustained-throughput goal binds before the cell estimate, so
BUFFER_DEPTH stays at 48. The cell count at depth 32 was not taken through
the flow. The count stays near twice the estimate, and the outline is sized
from it.
