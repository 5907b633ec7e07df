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

In both Liberty views VDD and VSS are supply pins (``pg_pin``), mapped to
the supply voltage of the corner's cell libraries (0.63 V slow, 0.77 V
fast), and every signal pin names them as its related power and ground pins.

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
spilled lines while the block holds the page: it issues the page
invalidate, waits until ``STATUS.invalidate_busy`` is low, writes the
rebuilt page and its record, and writes ``PAGE_RELEASE``. The sequence is in the interface
document, section Software. An invalidate written while another one still
waits to be taken ends with an AHB ERROR, on ``INVAL_PAGE_LO`` and on every
later ``INVAL_PAGE_HI`` up to the next ``INVAL_PAGE_LO`` that is taken, so the
whole pair must be written again later. The page stays in traffic, and its writes
during the rebuild wait in the block until the release.

The spill rate that software must keep up with is derived in the interface
document, section Spill rate. In short, with ``S`` spills per cycle and
``L`` cycles from a spill to the release of its page, the 16-row table
fills when ``S x L`` reaches 16, and in full pages the sustained workload
spills 0.04 lines per cycle, which fills the table in 400 cycles.

Case N of the design review is open, and so is part of case B. Until the
block closes them, software and the rest of the chip must keep these rules:

1. The spill table should not fill, because evictions then depend on
   software's service. A full table does not hang the channel, since the
   rebuild needs no eviction to this channel. But while the table is full
   and software has not yet released a page, lines that must spill wait in
   the buffer, and once they fill it ``ev_ready`` stays low until software
   rebuilds a page. Software therefore keeps ``S x L`` well below 16 and
   lays pages out again with room to grow (slots of class 4 or 6, for
   example) before their four overflow entries are used up (case B).
2. The spill table is held in flops and a core reset loses it, while the
   ring slots keep the lines without their addresses. Before a core reset
   that it controls, software empties the table: it clears
   ``CTRL.enable``, waits until no buffer entry is used, and rebuilds every
   page that has a row. After any other core reset it treats every row as
   lost, recovers from the ring only the lines whose rows it had already
   read, and rebuilds their pages before they are used again. The lines of
   rows that it had not read are lost (case N).

Memory BIST
-----------

All 18 SRAMs are tested by March C- at the full core clock, started from
AHB while the block is disabled and idle, with its buffer and input queue
empty, no page invalidate in progress and no page held. A run of all three
groups takes about 11.5 us. The groups, the fail bits and the software
sequence are in the memory BIST and scan document. The tags are
initialized again after a test, so the block can be enabled again as soon
as ``STATUS.init_done`` is set.

Scan
----

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
100 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` forces the
reset synchronizers inactive and the clock gates on. Both pins must be tied
low in functional use. The final chain order is written by the clock-tree
stage into the flow's scan report after it reorders the chains.
