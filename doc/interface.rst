Lira-IMC interface
==================

Lira-IMC sits between the mesh and the channel controller. Evicted lines come
in on ``ev_`` and leave compressed on ``dw_``. The read path probes the lines
still in flight on ``pr_``, and the page records are fetched and written
through on ``mf_``. Software reaches the registers over AHB-Lite on ``hclk``.
Names of steps (E0 to E4), states and classes are those of the
specification.

Ports
-----

Every south-edge bus is listed west to east, each field LSB first. The
handshake rules are given after the port tables.

Eviction in
~~~~~~~~~~~

==============  =====  ===========================================================
port            dir    meaning
==============  =====  ===========================================================
ev_valid        in     a line is offered
ev_ready        out    the line is accepted on this edge; a register output
ev_addr[39:0]   in     line address (64-byte units)
ev_data[511:0]  in     line data, byte 0 in bits 7:0
==============  =====  ===========================================================

Read probe
~~~~~~~~~~

=====================  =====  =====================================================
port                   dir    meaning
=====================  =====  =====================================================
pr_valid               in     a probe is offered
pr_ready               out    the probe is accepted on this edge
pr_addr[39:0]          in     line address
pr_tag[7:0]            in     returned unchanged with the answer
pr_rsp_valid           out    an answer, one cycle wide, in request order; no ready
pr_rsp_tag[7:0]        out    the probe's tag
pr_rsp_kind[1:0]       out    0 miss, 1 forward, 2 location
pr_rsp_class[2:0]      out    class of the stored form (forward and location),
                              else 0
pr_rsp_loc[36:0]       out    location in 8-byte units; 0 when not known
pr_rsp_data[511:0]     out    stored form (forward), else zero
=====================  =====  =====================================================

DRAM write out
~~~~~~~~~~~~~~

==============  =====  ===========================================================
port            dir    meaning
==============  =====  ===========================================================
dw_valid        out    a write is offered
dw_ready        in     the write is accepted on this edge
dw_loc[36:0]    out    location in 8-byte units
dw_class[2:0]   out    class of the stored form; ``bytes(dw_class)`` are written
dw_data[511:0]  out    stored form from byte 0; bytes beyond the class are zero
==============  =====  ===========================================================

Metadata fill
~~~~~~~~~~~~~

======================  =====  ====================================================
port                    dir    meaning
======================  =====  ====================================================
mf_req_valid            out    a record is requested
mf_req_ready            in     the request is accepted on this edge
mf_req_page[33:0]       out    page number
mf_fill_valid           in     a record arrives, one cycle wide, no ready
mf_fill_page[33:0]      in     page of the record; it answers an accepted request
mf_fill_record[255:0]   in     the record
mf_wb_valid             out    a record write-through is offered
mf_wb_ready             in     the write-through is accepted on this edge
mf_wb_page[33:0]        out    page number
mf_wb_record[255:0]     out    the whole record
======================  =====  ====================================================

Fills may return in any order, at most one per cycle, and only for a request
accepted earlier and not yet answered.

AHB-Lite, test, clocks and resets (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave is on ``hclk`` and has the usual signals (``ahb_hsel``,
``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``) and ``ahb_irq``, a
level on ``hclk``. Only 32-bit accesses are supported. Other sizes and
accesses to unmapped addresses get an ERROR response. Bursts are taken as
single accesses. Test ports: ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
``scan_out[15:0]``. Clocks and resets: ``clk``, ``rst_n``, ``hclk``,
``hresetn``. ``test_mode`` and ``scan_en`` must be low in functional use.

Handshakes
----------

A valid/ready transfer happens on a ``clk`` edge where both are high. A
valid, once high, stays high with its fields stable until the transfer. The
only exception is a core reset, which withdraws ``dw_valid``,
``mf_req_valid`` and ``mf_wb_valid`` (see Resets at the ports). The block's
valid outputs never wait for the matching ready. ``ev_ready`` and
``pr_ready`` are register outputs and do not depend on ``ev_valid`` or
``pr_valid`` in the same cycle. The controller's ready inputs may depend on
the block's valids.

``pr_rsp_valid`` and ``mf_fill_valid`` have no ready and are high for one
cycle per answer or record. The block can always take a fill.

Every south-bus output comes from a register, and no input reaches an
output without passing a register.

Probe answers
-------------

A probe searches the lines the block still holds, including those in the
input queue, and the spill table. The newest entry of its line answers. If
there is none, a spill-table row of the line answers, and otherwise the
answer is a miss.

===========  ==================================  ===================  ============
kind         class                               location             data
===========  ==================================  ===================  ============
0 miss       0                                   0                    0
1 forward    stored form (7 while waiting)       the location, or 0   stored form
                                                 while waiting
2 location   stored form (7 for overflow and     the location         0
             spill, the slot's class after a
             move back)
===========  ==================================  ===================  ============

A forward gives the location once it is known, and 0 while the line waits for
its fill, a spill row or the release of its page. A line with nothing to store
(a slot of class 0) is forwarded as class 0 with zero data until it has
drained and, for a move back, its write-through has been accepted. A location
answer means that the data write has been accepted but the record in memory is
not yet current for the line, so the read path must use the location given.

An answer reflects every eviction of the line accepted on the same ``clk``
edge as the probe or on an earlier one. An eviction accepted later may or
may not be seen. A probe that finds its line in the input queue
or in E0 to E4 waits for the buffer write, so it is ordered behind any
pending move of that line. ``dw_`` and ``mf_wb_`` transfers that complete
while the probe is in flight may or may not be reflected. A forward can
therefore be given for a line whose writes have just completed, and its data
is then the same as in memory.

Answers come in request order. Without contention an answer comes six
``clk`` cycles after the edge that accepted the probe. Contention
means that the probe waits for a buffer write of its line, that a forward
waits for the buffer read port, or that an earlier answer is late.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - requests
     - outcome
   * - an eviction and a probe of one line
     - As in Probe answers: every eviction accepted on the same edge or an
       earlier one is seen, and one accepted later may or may not be.
   * - two evictions of one line
     - They are placed in acceptance order, the later one on the record as
       updated by the earlier one. Their ``dw_`` writes leave in acceptance
       order, and a probe gets the newer one.
   * - two evictions of one page
     - They are placed in acceptance order, each on the record as updated by
       every earlier line of the page, so two lines that grow take different
       overflow entries, the older line the lower entry. Their ``dw_``
       writes may leave in either order. Their write-throughs leave in the
       order of the updates, each after the ``dw_`` write of its own line
       has been accepted, and the last one carries the current record. The
       exception is a line that must spill while no spill is possible (the
       spill table or ring is full, or the previous spill was less than four
       cycles before). It waits and is placed only when it is retried, on
       the record as it is then, so it can come after younger lines of its
       page and take an overflow entry that one of them freed. Writes of one
       line keep their order.
   * - a fill and a lookup of one page
     - While the page has an open miss, every new line of the page joins it.
       When its fill is replayed, new lines of the page wait at E0 until no
       line of the miss waits and no operation of the page is in E1 to E4.
       All of them are placed in acceptance order on the filled record. A
       line after that is an ordinary hit.
   * - a write-through and a refill of one page
     - ``mf_req_valid`` is never high for a page while a write-through of
       that page is queued or offered. With the controller's duty below, the
       refill returns the current record.
   * - drain and probe on the buffer read port
     - The drain takes the port first whenever 40 or more entries are
       allocated or no drain has gone for 16 cycles while one was possible.
       Otherwise replays come first, then probes, then the drain. Only
       forward answers read the port. At 0.8 evictions per cycle about 0.12
       forwards per cycle are left, and a forward beyond that can take
       longer than six cycles. A forward that has waited 16 cycles for the
       port takes it ahead of all of these, and ``ev_ready`` may then fall.
       An answer therefore comes at most 104 cycles after its probe is
       accepted, unless a probe waits for a buffer write of its line.
   * - an eviction and a page invalidate
     - The invalidate takes an E0 slot like a line. A line of the page
       placed before it, on the old cached record and spill rows, has its
       ``dw_`` write and write-through accepted before
       ``STATUS.invalidate_busy`` falls, so software's copy of the page
       holds it. A line of the page that still waits for a spill or a miss
       entry at that slot, or whose lookup comes later, is held until
       ``PAGE_RELEASE`` and is then placed on the record in memory, which
       is the rebuilt one. No write is lost.
   * - a probe and a held page
     - A held line is forwarded raw as class 7, as any waiting line. A spill
       row of the page answers until the release, and from then on a line
       of the page with no buffered write answers miss.
   * - a page invalidate and an open miss of the page
     - The invalidate does not cancel the miss. It waits until the miss has
       been replayed and closed, and then drops the record that the fill
       installed.
   * - two page invalidates
     - The core holds one invalidate in progress, until its page is
       released, and one waiting. A second pair of writes completes while
       the first invalidate still holds its page. A write of
       ``INVAL_PAGE_LO`` or ``INVAL_PAGE_HI`` while an invalidate is
       waiting ends at once with ERROR and changes nothing, so a third pair
       written before the release of the first page is refused, and no
       invalidate is lost or changed. The pair is refused as a whole. The
       waiting invalidate can be taken between its two writes, so after a
       refused ``INVAL_PAGE_LO`` every write of ``INVAL_PAGE_HI`` ends with
       ERROR as well, until a write of ``INVAL_PAGE_LO`` is taken. Software
       writes the pair again once ``invalidate_busy`` is low.
   * - a page release and a page invalidate
     - A release written while the invalidate is still busy takes effect as
       soon as the page is held. A release with no invalidate in progress
       is ignored.
   * - an MBIST start and traffic
     - A start is taken only while ``CTRL.enable`` is low, the buffer and
       the input queue are empty, no page invalidate is in progress, no page
       is held and no test is running. A write of ``MBIST_CTRL`` whose start
       is refused still writes the groups field, and a running test keeps
       the groups it started with. A start with no group selected tests
       nothing, is busy for one cycle and then sets ``done``, and the tag
       init follows as after a test. ``ev_ready`` is low while a test runs
       and during the tag init after it. ``pr_ready`` falls two ``clk``
       cycles after ``busy`` rises and is then low until that tag init has
       ended.
   * - an AHB access and a core reset
     - The slave sees the core reset two or three ``clk`` edges plus two or
       three ``hclk`` edges after ``rst_n`` falls. An access that ends before
       then can still end with OKAY, and the reset then undoes a write made
       in it. An access that ends later, while the slave sees the reset,
       ends with ERROR.
   * - an AHB access and a fabric reset
     - An access in flight when the fabric reset starts is abandoned. A
       write in it may or may not have taken effect.

Resets at the ports
-------------------

``rst_n`` and ``hresetn`` are asynchronous, active low and must be held low
for at least four cycles of their own clock. Each is synchronized in its own
domain, so the block responds two or three edges after each change. Either
reset can be asserted alone, and the other domain keeps working.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - ports
     - core reset (``rst_n``)
     - fabric reset (``hresetn``)
   * - ``ev_``, ``pr_``
     - Transfers can still complete on the first four ``clk`` edges after
       ``rst_n`` falls. From then on ``ev_ready`` and ``pr_ready`` are low
       until the tag init has ended, 256 cycles after the reset. ``ev_ready``
       also needs ``CTRL.enable``, which the reset clears. Probes accepted
       and not yet answered get no answer.
     - not affected
   * - ``dw_``, ``mf_``
     - ``dw_valid``, ``mf_req_valid`` and ``mf_wb_valid`` fall with the
       reset, and an offer withdrawn this way is never made again. A fill is
       taken only for a page with an open miss, so a fill during or after the
       reset for an earlier request is ignored, unless a new miss of the same
       page is open.
     - not affected
   * - AHB
     - Every access ends with ERROR while the core reset is seen in
       ``hclk``. An access that starts within five ``hclk`` cycles after
       ``rst_n`` rises may get ERROR or complete normally. Later accesses
       complete normally, with the registers at their reset values.
     - The slave is in reset from two or three ``hclk`` edges after
       ``hresetn`` falls until two or three edges after it rises. An access
       that starts in that time ends with ERROR, so one that starts right
       after ``hresetn`` rises may get ERROR. Later accesses complete
       normally. The registers keep their values.
   * - ``ahb_irq``
     - low, because the spill table is emptied
     - low during the reset, then follows the core again
   * - test ports
     - not affected
     - not affected

Channel controller
------------------

The channel controller must:

* apply an accepted ``mf_wb_`` record before it answers a later ``mf_req_``
  of the same page
* order a read behind an accepted ``dw_`` write to the same location
* return a fill only for a request it has accepted and not yet answered, at
  most one per cycle, in any order
* accept that a core reset withdraws an offered ``dw_``, ``mf_req_`` or
  ``mf_wb_`` transfer, which then never took place

It should not return fills after a core reset for requests accepted before
it. Such a fill is taken by a new miss of the same page, which is correct
only while the page's record in memory has not changed in between.

Registers
---------

Offsets are from the block's base, taken from ``ahb_haddr[7:0]``. Every
register is in the core domain and is reset only by the core reset. The AHB
slave passes one access at a time to the core and waits for the answer, so
an access takes about 7 to 8 ``hclk`` cycles, most of them wait states.

======  =================  ====  =====  ===========================================
offset  name               type  reset  fields
======  =================  ====  =====  ===========================================
0x00    CTRL               RW    0      0 ``enable`` (``ev_`` accepts lines;
                                        clearing it stops acceptance only),
                                        1 ``irq_enable``
0x04    STATUS             RO    --     0 ``init_done`` (low during a test),
                                        1 ``spill_full`` (table full, or ring
                                        full with a size other than 0),
                                        2 ``invalidate_busy`` (an invalidate
                                        waits, or one is in progress and its
                                        page is not yet held),
                                        3 ``mbist_busy``,
                                        4 ``page_held`` (the invalidated page
                                        is held until ``PAGE_RELEASE``),
                                        12:8 spill rows used, 22:16 buffer
                                        entries used
0x08    EVICT_COUNT        RO    0      lines accepted
0x0C    PROBE_COUNT        RO    0      probes accepted
0x10    MISS_COUNT         RO    0      metadata lookups that missed, retries
                                        included
0x14    MOVE_COUNT         RO    0      lines moved to or from overflow
0x18    SPILL_COUNT        RO    0      spill rows created (a later write of a
                                        line that has a row is not counted)
0x20    SPILL_BASE_LO      RW    0      ring base location bits 31:0; bits 2:0
                                        are ignored and read as 0 (64-byte
                                        aligned)
0x24    SPILL_BASE_HI      RW    0      4:0 ring base location bits 36:32
0x28    SPILL_SIZE         RW    0      15:0 ring size in 64-byte slots; a write
                                        empties the ring (``SPILL_RPTR`` and
                                        ``SPILL_WPTR`` become 0)
0x2C    SPILL_RPTR         RW    0      16:0 read pointer, written by software
0x30    SPILL_WPTR         RO    0      16:0 write pointer
0x34    SPILL_ROW          RW    0      3:0 row shown in the next three registers
0x38    SPILL_ROW_ADDR_LO  RO    --     line address bits 31:0 of the row
0x3C    SPILL_ROW_ADDR_HI  RO    --     7:0 line address bits 39:32, 20:16 spill
                                        location bits 36:32, 31 row valid
0x40    SPILL_ROW_LOC      RO    --     spill location bits 31:0 (3 LSBs zero)
0x44    INVAL_PAGE_LO      RW    0      page bits 31:0
0x48    INVAL_PAGE_HI      WO    --     1:0 page bits 33:32; a write issues the
                                        page invalidate, which holds the page
                                        until ``PAGE_RELEASE``
0x4C    PAGE_RELEASE       WO    --     any data; a write releases the held
                                        page and drops its spill rows
0x50    MBIST_CTRL         RW    0      2:0 groups to test (G0, G1, G2); a write
                                        with bit 8 set starts the test
0x54    MBIST_STATUS       RO    0      0 busy, 1 done, 6:4 fail per group
0x58    MBIST_FAIL         RO    0      17:0 fail per SRAM: 7:0 records, 9:8 tags,
                                        17:10 buffer
======  =================  ====  =====  ===========================================

Unused bits read as 0. A write to a read-only register is ignored and ends
with OKAY, and ``INVAL_PAGE_HI`` and ``PAGE_RELEASE`` read as 0. An access
that is not 32 bits wide (``ahb_hsize`` 2) or not aligned (``ahb_haddr[1:0]``
0) ends with ERROR, as does a write of ``INVAL_PAGE_LO`` or ``INVAL_PAGE_HI``
while an earlier invalidate still waits to be taken, and a write of
``INVAL_PAGE_HI`` after a refused ``INVAL_PAGE_LO``, until a write of
``INVAL_PAGE_LO`` is taken. A refused write changes nothing (see Requests
that meet, two page invalidates). The counters
are 32 bits wide, wrap around and are cleared
only by the core reset. A read returns the value at one ``clk`` edge, and a
counter shows an event one ``clk`` cycle after it. ``MBIST_STATUS.done`` stays
set until the next start or core reset, and the fail bits are cleared by a
start. ``ahb_irq`` is ``irq_enable`` and a non-empty spill table, passed
through a synchronizer, so it follows the table a few ``hclk`` cycles late.

Software
--------

After a core reset, software sets up the spill ring (base, size and a read
pointer equal to the write pointer) and then sets ``CTRL.enable``. The ring
registers are changed only while no line can spill, for example before
``enable`` is set. With a ring size of 0 no line can spill.

The spill table is lost at a core reset, and so are the ring registers.
Lines that had spilled are still in their ring slots, but their rows are
gone, so probes and later writes no longer find them and the records in
memory do not name them. Software must treat every row as gone after a core
reset and recover the spilled lines from the ring before it uses their pages
again. This is an open item.

On the interrupt, software reads the valid spill rows (``SPILL_ROW``, then
the three row registers) to find the pages that have rows, and rebuilds
each of them:

1. Write ``INVAL_PAGE_LO`` and ``INVAL_PAGE_HI`` with the page, and poll
   ``STATUS`` until ``invalidate_busy`` is low (``page_held`` is then
   high). Every write of the page that the block placed before the hold is
   now in the ring or in the page's region, and the later ones are held.
2. Read the page's spill rows, which now include those of every write
   placed before the hold, copy the spilled lines out of the ring and read
   the page's other lines.
3. Write the rebuilt lines into a new region and the page's new record.
4. Write ``PAGE_RELEASE``. The block drops the page's spill rows and places
   the writes of the page that it held on the new record.

Software then advances ``SPILL_RPTR`` over the ring slots whose rows are
gone, counting modulo twice the size. It must not advance it earlier,
because a new spill could then take a slot that a row still names.

No page has to be taken out of traffic. Writes of the page during the
rebuild wait in the block and are placed on the new record after the
release. They keep their buffer entries, so a long rebuild of a busy page
can hold ``ev_ready`` low until the release. The hold needs no eviction to
be accepted, so it completes also with the buffer full of lines waiting to
spill. A page whose new record is already in memory can be invalidated by
writing ``INVAL_PAGE_LO``, ``INVAL_PAGE_HI`` and ``PAGE_RELEASE`` back to
back.

One page is held at a time. An invalidate written while another one still
waits behind the held page ends with ERROR (see Requests that meet, two page
invalidates). Software that gets ERROR on either write of a pair writes both
again, ``INVAL_PAGE_LO`` first, once ``invalidate_busy`` is low.

Spill rate
~~~~~~~~~~

In the sustained workload the block takes 0.8 evictions per cycle and 5% of
them change class, so there are 0.04 class changes per cycle. A change either
grows a line out of its slot, which takes an overflow entry, moves a line
back into its slot, which frees one, or shrinks a line within its slot, which
changes nothing. With ``g`` growths and ``b`` moves back per cycle
(``g + b`` at most 0.04), a working set of ``W`` pages loses free entries at
``g - b`` per cycle. A line spills only when it grows on a page whose four
entries are all taken.

=========================================  =================  =====================
quantity                                   formula            sustained workload
=========================================  =================  =====================
class changes per cycle                    0.8 x 0.05         0.04
overflow entries of the working set        4 x W              4,096 for W = 1,024
cycles until the pages are full            4W / (g - b)       at least 102,400
spill rate ``S`` once pages are full       g - b              at most 0.04 per cycle
cycles to fill 16 rows from empty          16 / S             400 at S = 0.04
=========================================  =================  =====================

W = 1,024 is the number of records the cache holds. When every move back is
matched by a growth (``g = b``), the entries do not run out on average, and a
page spills only while more than four of its lines are out of their slots at
the same time.

A row stays in the table from its spill until the release of its page. With
``L`` the cycles that software needs from a spill to that release, the table
fills when::

    S x L >= 16

and the ring fills when ``S x L`` reaches ``SPILL_SIZE``. Software must keep
``S x L`` well below 16. For example, with a handler that needs 10 us per
page (``L`` = 10,000 cycles) the table fills at 0.0016 spills per cycle, one
spill in 500 evictions at 0.8 evictions per cycle, so the spill rate must
stay well below that. No handler can follow the 0.04
spills per cycle of full pages, so software must lay pages out again, with
room to grow (slots of class 4 or 6, for example), before their four entries
are used up.

With the table or the ring full, a line that must spill waits in its buffer
entry. Once such lines fill the buffer, ``ev_ready`` stays low until
software has rebuilt and released a page with rows and, for a full ring,
advanced ``SPILL_RPTR``. The rebuild needs no eviction to this channel, so
the channel does not hang, but its evictions then wait for software's
service.
