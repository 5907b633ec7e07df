Lira-IMC design review
======================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets, the clock and power
plans, and the design's own hazards. Every finding below comes with the case
that fails. Severity is high where data is lost or a target is missed, and
medium where a sign-off check fails. Bench runs are named by their
``+test=`` argument, and ``imc_messages`` and ``imc_pipeline`` are the two
Murphi models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lines of one page grow one cycle apart. The younger reads the
       record before the older one's update, both take overflow entry 0, and
       one line is overwritten in memory and lost from the record.
     - high
     - An update decided in E3 stands in E4 for one cycle and is merged into
       every younger operation of the page in E1 and E2. E3 decides on the E4
       record when the pages match.
     - ``imc_pipeline``, ``+test=review1`` (two grows one and two cycles
       apart, a grow followed by a fitting write of that line)
   * - R2
     - An older write of a line waits for its page's fill, and a newer write
       of the same line, accepted around the fill, hits first. The older
       replay then moves the line, and the record points at stale data.
     - high
     - Every lookup of a page with an open miss joins it, and the waiting
       lines replay in acceptance order before any later line of the page
       (refined in F).
     - ``imc_messages``, ``+test=review1`` (a write of a missing line
       accepted in the cycles around its fill)
   * - R3
     - A fill picks a way whose page has a hit in flight. The hit then
       writes its record under the new page's tag.
     - high
     - The victim is never a way held by an operation in E1 to E4 or by a
       page with an open miss. The fill waits if every way is held.
     - ``imc_pipeline``, ``+test=review1`` (a fill into a set whose other
       pages hit and grow in the same cycles)
   * - R4
     - The tag macros hold two ways a word and have no write mask. Two fills
       in one set each write back a word read before the other fill, and
       the second restores a stale tag.
     - high
     - Each miss entry keeps the set's two tag words, kept current by every
       fill and invalidate of the set, and a fill writes the whole word from
       that copy (extended in L).
     - ``+test=review1`` (two fills to one set whose victims share a tag
       word, then hits to both pages, also with an invalidate of the set
       between the misses and their fills, and an invalidate of each of
       three cached ways while a miss of the set waits for its fill)
   * - R5
     - A missed line passes E1 twice, so the demand was 1.25 slots per
       eviction and 0.8 evictions per cycle took every slot.
     - high
     - The fill write rides on the first replay, which reads nothing. The
       demand is 1.15 slots, 92% of the slots at 0.8.
     - ``+test=workload`` (``bench_evict_per_cycle`` at least 0.8). It
       fails on this version of the RTL at 0.603, because a fill costs about
       4.4 E0 cycles as built (see the specification, section E0 slots).
   * - R6
     - A moved page's write-through is held back by ``mf_wb_ready`` while
       the page is replaced and fetched again. Memory returns the old
       record, and a second move reuses the same overflow entry.
     - high
     - A page's ``mf_req_`` waits while the write-through queue holds the
       page, and the controller must apply an accepted write-through before
       it answers a later request.
     - ``imc_messages``, ``+test=review2`` (``mf_wb_ready`` low for several
       hundred cycles across a replacement and a refill)
   * - R7
     - A probe of one buffered line in every cycle wins the read port over
       the drain. The line never drains and the buffer fills.
     - high
     - The drain takes the port at 40 entries or when the oldest ready entry
       has waited 16 cycles. The interface states the 0.12 forwards per
       cycle that are left at 0.8 evictions per cycle.
     - ``+test=review2`` (one line probed in every cycle while evictions go
       on, and a blocked drain that fills the buffer)
   * - R8
     - A core reset right after a move drops its data write and
       write-through but leaves the updated record valid in the SRAM. A
       later move writes it through, and memory points at a slot that was
       never written. The tags also read unknown at power-up.
     - high
     - After a core reset every tag row is written invalid (256 cycles)
       before ``ev_ready`` rises. A move's write-through leaves only after
       its data write has been accepted.
     - ``+test=review2`` and ``+test=resets`` (a core reset right after a
       move, then a move of another line of the page), the four-state
       simulation after reset
   * - R9
     - At 5% class changes a cache-sized working set uses up its four
       overflow entries a page in about 100,000 cycles. Lines parked in the
       buffer then fill all 48 entries and every page stops. A fabric reset
       also lost the single parked address.
     - high
     - A line back in its slot frees its entry. A line that finds all four
       entries taken spills raw to a ring set up by software and is recorded
       in a 16-row table in the core, which probes search and from which the
       interrupt is derived. Only a full table or ring holds lines back.
     - ``+test=review3`` (filling a page's entries, spilling, releasing the
       rows by a page rebuild, a ring that wraps, a full spill table, a
       fabric reset with rows in the table and a spill pending, a spill
       waiting deep in the buffer, writes right behind a spill),
       ``+test=resets`` (a fabric reset with a row in the table)
   * - R10
     - The record macro's clock pin is about 85 um from the south band. A
       leaf wire that long gives about 73 ps of slew against the 60 ps limit
       and 53 ps of SRAM clock lateness against a 50 ps hold.
     - medium
     - A BUFx12 beside the clock pins in each pin channel, driven from the
       nearest clock buffer one level above the leaves, and room for hold
       buffers at the SRAM inputs in the channels.
     - route 1 (``runs/route-1.rst``): 48 ps of slew at the register
       file's clock pins at the slow corner and 35 ps of hold to repair at
       its data inputs, against 162 ps and 116 ps with a BUFx4 on a leaf

These budgets of the plan held when they were recomputed: the outline
(84 um macros and a 45 um south band in 130 um), the macro row (at most
254 of 325 um), 2,340 south pins at about 0.14 um each, the one-cycle lookup
under 750 ps at the slow corner, and the 380 ps port budgets with the port
registers next to the pins. The probe bus has 613 pins.

Second review
-------------

The fixed plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - standing
     - covered by
   * - A
     - Line 5 of page P has spilled to slot k. Software reads the row,
       copies slot k and writes P's rebuilt record while writes of P go on.
       A newer write of line 5, accepted before the page invalidate takes
       its E0 slot, still finds the row and goes raw to slot k, which the
       rebuilt page no longer reads. A write of line 9 in the same window
       grows on the old cached record, and its write-through replaces the
       rebuilt record in memory. Both writes are lost.
     - high
     - Fixed by the page hold. The page invalidate holds the page from its
       E0 slot until software writes ``PAGE_RELEASE``. ``invalidate_busy``
       falls only when every write of the page placed before the hold has
       been accepted, so software reads the rows and copies the lines after
       that. Writes of the page that wait or arrive during the rebuild are
       held in the buffer and placed on the rebuilt record after the
       release, which also drops the spill rows.
     - ``+test=review4`` (writes of the page around the start of a rebuild,
       a line waiting unattached, a spill behind a held drain, a full table
       with a full buffer), ``+test=random`` (the spill handler rebuilds
       pages under the hold while traffic goes on)
   * - B
     - Pages are full, so every growth spills, and at 0.04 growths per
       cycle the 16 rows fill in about 400 cycles. Every later spill waits
       in its buffer entry, and once waiting spills fill the buffer
       ``ev_ready`` stays low. If releasing a row needs the page out of
       traffic, the page's dirty lines are written back through this
       channel, and the handler's own evictions go there too. None is
       accepted, no row is released, and the channel hangs.
     - high
     - Open in part. The hang is fixed, because the rebuild holds the page
       in the block and needs no eviction. Acceptance still waits for
       software while the table is full, because a record has room for four
       overflow entries only and the table is bounded, so a growth on a
       full page with a full table has nowhere to go without software. A
       fix would be an extension area per page managed by the block.
       Until then integration keeps rule 1 of the integration notes,
       section Software: software keeps ``S x L`` well below 16 (interface
       document, section Spill rate) and lays pages out again before their
       four overflow entries are used up.
     - ``+test=review4`` (a rebuild with the table full and every buffer
       entry waiting to spill, after which the channel moves again); none
       for the open part
   * - C
     - A line moves back from overflow into a slot of class 0. It has
       nothing to write, so it never completes its move.
     - high
     - Fixed. Such a write passes through the drain in order with no
       ``dw_`` transfer, and its write-through goes out after that. Until
       then it answers probes as a forward of class 0.
     - ``+test=review2`` (a line that returns to a slot of class 0)
   * - D
     - A fabric reset alone cleared the spill ring registers, and the core
       went on spilling onto live memory.
     - high
     - Fixed. Every register lives in the core domain and is reset only by
       the core reset. The AHB slave reaches them through a handshake.
     - ``+test=resets``
   * - E
     - Resetting one domain alone left the other half of a toggle handshake
       at its old phase, which read as a new command.
     - high
     - Fixed. Each handshake is held in reset while either domain's reset is
       seen on the local side. Requests issued before the reset are dropped,
       and an access in flight ends with ERROR.
     - ``+test=resets`` (each reset alone in mid-traffic, and an access in
       the first cycle after each reset)
   * - F
     - A busy page stayed in replay after its first miss, because every new
       line of the page joined the miss entry until its last replay had
       passed E3. Throughput halved.
     - high
     - Fixed. After the fill the miss entry blocks new lines of its page at
       E0, replays have priority, and the entry closes when none of its
       lines waits and no operation of its page is in E1 to E4. Later lines
       are ordinary hits with forwarding.
     - ``+test=workload``, ``+test=review2`` (sequential writes to one page
       right after its miss)

Design and model checking
-------------------------

These hazards were found while the RTL was written and while the Murphi
models were checked. The model cases are described in the ordering protocol
model findings, section Holes in the specification. The ``+test=random``
runs (seeds 1 and 2) check every probe answer against the newest accepted
data and every line in memory at the end, so they cover these cases in mixed
traffic.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G
     - A line accepted on ``ev_`` waits in the input queue for its E0 slot
       and has no buffer entry yet. A probe of the line in that time answers
       miss, and the read gets the old data.
     - high
     - The probe also searches the input queue and waits there as it does
       for a line between E0 and E4. It also sees an eviction accepted on
       the same edge.
     - ``imc_messages``, ``+test=random``
   * - H
     - A forwarding probe waits for the read port while its entry's write
       is accepted, the entry is freed and a new line writes the row. The
       probe forwards the other line's data.
     - high
     - An entry found by a forwarding probe stays allocated (state held)
       until the probe has read its row.
     - ``imc_messages``, ``+test=review2`` (one line probed in every cycle),
       ``+test=random``
   * - I
     - Line A grows while no spill row is free and waits. A younger write of
       A that fits is placed at once, then the older write is retried and
       spilled, so the spill row points at the older data.
     - high
     - A lookup whose line has an older write waiting for a spill or being
       retried goes back to waiting too, and retries go in acceptance order.
     - ``imc_messages``, ``+test=review3`` (a spill waiting for the full
       table), ``+test=random``
   * - J
     - Line A moves to overflow entry k with its write-through held, is
       written raw to k again, then moves back and frees k, and line B takes
       k. B's write is accepted first and A's older write overwrites it.
     - high
     - A line written into an overflow slot while a write-through of its
       page is queued waits until every earlier write-through has been
       accepted. Writes of one line drain in order along a pointer to the
       next older entry of the line.
     - ``imc_messages``, ``+test=review2`` (write-through held across a
       replacement), ``+test=random``
   * - K
     - Line A moves back and frees entry k while its write-through is still
       held. Line B grows into k, and B's data write is accepted. After a
       core reset memory's record still names A in slot k, which holds B's
       data.
     - high
     - The fix of J: B's write waits until A's write-through has been
       accepted.
     - ``+test=resets``, ``+test=review1``, ``+test=review2``,
       ``+test=review3``
   * - L
     - Pages P0 and P1 of one set miss one cycle apart. P0's fill writes the
       tag word while P1 is in E2 to E4 with the word it read before, and
       P1's fill later restores P0's way as it was. P0's tag is lost.
     - high
     - Every tag write of a set also updates the word carried by missed
       lookups of the set in E2 to E4. The replaying entry's words are held
       in registers and refreshed.
     - ``imc_pipeline``, ``+test=review1`` (two fills into one set whose
       victims share a tag word), ``+test=review4`` (a fill written while
       a missed lookup of its set is in E2 to E4, in either tag word)
   * - M
     - A line waiting for a spill row is overtaken by a newer write of the
       same line that hits, so memory ends with the older data.
     - high
     - An operation with an older write of the same line still waiting or
       replaying goes back to waiting with that write's flags.
     - ``imc_messages``, ``+test=review3``, ``+test=random``
   * - N
     - Line 5 of page P spills to slot k, and its write is accepted. A core
       reset then empties the spill table, which is held in flops. A read of
       line 5 gets a miss answer and the old line from P's record, and a
       later write of line 5 goes to its packed slot or an overflow entry.
       Slot k keeps the newest data with nothing left that names it.
     - high
     - Open. A fix would keep each row in memory beside its line, so that
       software can rebuild the table after a reset. Until then integration
       keeps rule 2 of the integration notes, section Software: software
       empties the table before any core reset it controls, and after any
       other core reset it treats every row as lost and recovers only the
       lines whose rows it had already read.
     - none while open
