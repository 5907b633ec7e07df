Lira-IMC integration notes
==========================

``lira_imc`` is one flat hard block, placed once per DDR5 channel with its
long south edge against the channel controller's partition. These notes give
what the chip team needs to place, connect, time and use it. The port
behaviour is specified in the interface document.

Clocks and resets
-----------------

========  ======  ================  ===============================================
pin       edge    frequency         notes
========  ======  ================  ===============================================
clk       west    1.0 GHz           core, SRAMs and MBIST, 100 MHz in scan shift
hclk      west    500 MHz           AHB-Lite slave only, asynchronous to ``clk``,
                                    100 MHz in scan shift
rst_n     west    --                core reset, active low, asynchronous
hresetn   west    --                fabric reset, active low, asynchronous
========  ======  ================  ===============================================

Each reset is synchronized inside the block and must be held low for at
least four cycles of its own clock. Either reset can be asserted alone. A
core reset clears every register and empties the spill table, so software
must set up the spill ring and enable the block again afterwards. A fabric
reset leaves the registers and the core's traffic alone. The AHB ports are timed against ``hclk`` as it
arrives at the block's own ``hclk`` pin, so the fabric must supply that
clock there rather than a copy with another phase.

Pins and port budgets
---------------------

The four wide buses take the whole south edge, west to east: eviction in
(``ev_``, 554 pins), read probe (``pr_``, 613), DRAM write out (``dw_``, 554)
and metadata fill (``mf_``, 619), each field LSB first. That is 2,340 pins at
an average pitch of 0.139 um on the plan's 325 um edge. AHB-Lite (114 pins),
test (34) and the clock and reset pins are on the west edge. Signals use M1
to M7.

This order follows the frozen pin order of the channel controller's
partition. The exact position of every pin is in the pin order file, which
the flow generates and hands over with the other views.

====================================  =================  =================
ports                                 input delay        output delay
====================================  =================  =================
``ev_``, ``pr_``, ``dw_``, ``mf_``    380 ps of 1.0 ns   380 ps of 1.0 ns
``ahb_``                              900 ps of 2.0 ns   900 ps of 2.0 ns
====================================  =================  =================

The budgets assume a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load at every
port. Every south-bus output comes from a register, and no input reaches an
output without passing a register.

Power
-----

VDD and VSS are M9 stripes of the block's M8/M9 mesh, and the level above
connects to them on M9. The block's own static IR drop is at most 3% per
rail, measured from these pins, with 5 mW per record macro and 3 mW per
other macro (estimates). Drops of the levels add, so the level above must
budget its own drop on top of the block's 3%.

Channel controller
------------------

The controller must apply an accepted ``mf_wb_`` record before it answers a
later ``mf_req_`` of the same page, and must order a read behind an accepted
``dw_`` write to the same location. It returns fills only for accepted,
unanswered requests, and it must accept that a core reset withdraws an
offered ``dw_``, ``mf_req_`` or ``mf_wb_`` transfer. The full list is in the
interface document, section Channel controller.

Software
--------

Software sets up the spill ring and enables the block after every core
reset. It services the spill interrupt by rebuilding each page that has
spilled lines and issuing a page invalidate for it. The spill rate that it
must keep up with is derived in the interface document, section Spill rate.
In short, with ``S`` spills per cycle and ``L`` cycles from a spill to its
invalidate, the 16-row table fills when ``S x L`` reaches 16, and in full
pages the sustained workload spills 0.04 lines per cycle, which fills the
table in 400 cycles. Software must therefore lay pages out again with room
to grow before their four overflow entries are used up.

Three cases are open:

* A rebuild is not atomic. A write of the page accepted while software
  rebuilds it can be lost, and a move in that window can write the old
  record through over the rebuilt one. A fix needs a commit command that
  installs the new record and drops the page's spill rows only if no write
  to the page was accepted since the rebuild began, and otherwise fails so
  that software retries.
* A full spill table holds back every eviction once the buffer is full. If
  the handler's own evictions go to the same channel, the channel hangs. A
  fix would be an extension area per page managed by the hardware. Until
  then software must keep the spill rate low enough.
* A core reset loses the spill table, which is held in flops. Spilled lines
  are then no longer found by probes or later writes, so software must treat
  the rows as gone and recover the lines from the ring before it uses their
  pages again.

Memory BIST
-----------

All 18 SRAMs are tested by March C- at the full core clock, started from
AHB while the block is disabled and idle, with its buffer and input queue
empty and no page invalidate in progress. A run of all three groups takes
about 11.5 us. The groups, the fail bits and the software sequence are in
the memory BIST and scan document. The tags are initialized again after a
test, so the block can be enabled again as soon as ``STATUS.init_done`` is
set.

Scan
----

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
100 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` forces the
reset synchronizers inactive and the clock gates on. Both pins must be tied
low in functional use. The chain order is written by the flow into the scan
report of the placement stage.
