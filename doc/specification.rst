Lira-IMC specification
======================

Lira-IMC is the write path of the inline memory compressor, one instance per
DDR5 channel. It takes evicted 64-byte lines from the mesh, compresses each
one, finds where it lives in the page's compressed layout, and holds it in an
in-flight buffer until the channel controller accepts the write. The read path
probes the same buffer, so that a read never sees a stale line or a stale
location. The block is one flat level, ``lira_imc``, in ASAP7 at 1.0 GHz.

The size classes and the offset arithmetic follow the 8-byte stride of the
second baseline (BL2) and the prefix-sum addressing described in the thesis
"Techniques to Expand Capacity in Memory Hierarchies using Compression",
Section 2.2 (Summary of Paper II). The encodings are of the base-plus-delta
kind evaluated in "Could Compression Be of General Use? Evaluating Memory
Compression across Domains" (ACM Transactions on Architecture and Code
Optimization, vol. 14, no. 4, 2017). Their hybrid-memory and
object-inference parts are out of scope.

Ports, registers and the order of requests that meet on one resource are in
the interface document. This document gives the function and the
implementation.

Clocks, resets and modes
------------------------

=========  ====================  ========  ================================================
name       kind                  period    notes
=========  ====================  ========  ================================================
clk        core clock            1.0 ns    datapath, SRAMs, MBIST, every register
hclk       fabric clock          2.0 ns    AHB-Lite slave only, asynchronous to ``clk``
rst_n      core reset, low       async in  two-flop synchronizer, then synchronous reset
hresetn    fabric reset, low     async in  two-flop synchronizer in the ``hclk`` domain
=========  ====================  ========  ================================================

Modes, by their SDC names: ``func`` (both clocks at speed), ``mbist`` (the BIST
controller owns the SRAM collars, same clocks) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, both clocks at 10 ns). ASAP7 scan flops have no
asynchronous reset, so every register is reset synchronously from its
domain's synchronizer. In ``test_mode`` every synchronizer output is forced
inactive and the clock gates are forced on.

Each reset input must be held low for at least four cycles of its clock.

Core reset alone
  Every in-flight line is dropped. ``ev_ready``, ``pr_ready``, ``dw_valid``,
  ``mf_req_valid`` and ``mf_wb_valid`` are low from the first ``clk`` edge
  that sees the synchronized reset. After the reset ends the core writes all
  256 tag rows invalid (256 cycles) before ``ev_ready`` and ``pr_ready`` rise,
  because a cached record may be newer than memory and the tag SRAM has no
  reset. Every register is in the core domain (see below) and returns to its
  reset value. The spill table is held in flops and is emptied too, so lines
  that had spilled can no longer be found by probes or by later writes. The
  AHB slave sees the reset a few cycles after the core does, and the
  interface document gives how an access that meets it ends.

Fabric reset alone
  Only the AHB slave and the fabric halves of the handshakes are reset. The
  registers, which live in the core domain, keep their values, so the core
  keeps working on its configured spill ring. ``ahb_irq`` is low during the
  reset and follows the core's interrupt again afterwards.

Handshakes across a reset
  Each handshake between the domains is held in reset while either domain's
  reset is seen in the local clock, so both halves come back at the same
  phase. The synchronizers that carry the other domain's reset start out
  asserted. A command is acted on only for a request issued after both halves
  have left reset, so a reset of one side never creates or repeats a command.

Data formats
------------

A line address ``A[39:0]`` counts 64-byte lines. The page is ``A[39:6]`` (34
bits), the line within the page is ``i = A[5:0]``, the metadata set is
``A[13:6]`` and the tag is ``A[39:14]`` (26 bits). Data is little-endian: byte
0 of a line is ``data[7:0]``.

A location (``*_loc``, 37 bits) is a byte address in the channel's compressed
space in 8-byte units. Every page region, overflow slots included, and the
whole spill ring must lie inside this space. A page base or ring base that
puts any slot past its end is not allowed, and the block does not check it.

Compression and size classes
----------------------------

The compressor evaluates, in parallel over the 512-bit line: all zero, one
repeated 8-byte word, and base-plus-delta with the six encodings below. The
base is word 0, and the delta of word k is ``word[k] - word[0]`` in the word's
width, two's complement, which must fit the delta width as a signed number.
Word 0's delta is not stored.

====  ==========  ===========  =====  ======  ==========
code  word bytes  delta bytes  words  bytes   class
====  ==========  ===========  =====  ======  ==========
1     8           1            8      16      2
2     8           2            8      23      3
3     4           1            16     20      3
4     8           4            8      37      5
5     4           2            16     35      5
6     2           1            32     34      5
====  ==========  ===========  =====  ======  ==========

The compressor keeps the valid encoding with the fewest bytes: zero (0 bytes),
repeated word (8), then codes 1, 3, 2, 6, 5, 4, then raw (64). The class maps
the byte count to that 8-byte stride, with 56 bytes folded into 64:

=====  ===  ========  ======  ======  ======  ======  ======  ===
class  0    1         2       3       4       5       6       7
=====  ===  ========  ======  ======  ======  ======  ======  ===
bytes  0    8         16      24      32      40      48      64
units  0    1         2       3       4       5       6       8
form   --   word      header  header  header  header  header  raw
=====  ===  ========  ======  ======  ======  ======  ======  ===

Classes 4 and 6 are never produced by the compressor, but software may
allocate them as slots.

A header form is byte 0 = code, bytes 1 to W = word 0 (W = word bytes), then
the deltas of words 1 to N-1, each in D bytes, little-endian, starting at byte
1 + W. Bytes beyond the encoding are zero.

Slot forms
~~~~~~~~~~

Every line has a slot in the packed area of its page, of class
``s = class[i]`` from the record. A line of class ``c <= s`` is stored in the
slot's form, padded with zero bytes to ``bytes(s)``:

=====================  =============================================================
slot class s           stored form
=====================  =============================================================
0                      nothing is written (only c = 0 fits)
1                      word 0 (c = 0 gives eight zero bytes)
2 to 6                 the line's own header form; c = 0 or 1 is stored as code 1
                       with word 0 as base and zero deltas
7                      the raw line
=====================  =============================================================

A line in an overflow slot or a spill slot is always stored raw (class 7).

On ``dw_``, ``dw_class`` is the class of the stored form (``s``, or 7 for
overflow and spill), ``dw_data`` carries the stored form from byte 0, and
bytes beyond ``bytes(dw_class)`` are zero.

Page layout and the metadata record
-----------------------------------

A 4 KB page holds 64 lines. The record is 256 bits:

===========  =================================================================
bits         field
===========  =================================================================
191:0        ``class[i]`` at bits ``3i+2:3i``, i = 0 to 63
225:192      page base in 64-byte units (34 bits)
253:226      overflow entries 0 to 3, entry k at ``226+7k+6:226+7k`` as
             ``{valid, line[5:0]}``
255:254      reserved, written back as read
===========  =================================================================

The packed location of line i is ``base*8 + sum(units(class[j]) for j < i)``.
Overflow slot k is at ``base*8 + 8*ceil(total/8) + 8k``, where ``total`` is
the sum of ``units`` over all 64 slots, so overflow slots are 64-byte aligned
after the packed area.

Placement
~~~~~~~~~

For a write of line i with class c, on a record with slot class s, the
decision is made in this order:

1. An overflow entry names i: if ``c <= s`` the line moves back to its packed
   slot in the slot's form and the entry is freed (a record update);
   otherwise it is written raw to that overflow slot and the record stays.
2. The spill table holds the line: it is written raw to its spill slot, even
   when it would now fit its packed slot.
3. ``c <= s``: it is written in the slot's form to its packed location. The
   record does not change, also when the class shrank.
4. Otherwise the line grows out of its slot: it takes the lowest free
   overflow entry and is written raw there (a record update).
5. With all four entries taken, the line spills: it takes a spill-table row
   and the next slot of the spill ring, and is written raw there.

A write with nothing to store (s = 0 and c = 0, or a move back into a slot of
class 0) still completes in order behind the older writes of its line, with
no ``dw_`` transfer,
and answers probes as a forward of class 0 until it has drained and, for a
move back, its record write-through has been accepted.

Spill ring and spill table
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software sets the ring's base (a location, 64-byte aligned), its size in
64-byte slots and its read pointer. Both pointers count modulo twice the
size, so that a full ring can be told from an empty one. A pointer ``p``
names slot ``p``, or ``p - size`` when ``p`` is at least the size, at
location ``base + 8*slot``. A spill takes the slot of ``wptr`` and advances
``wptr``. It waits while the ring is full (``wptr - rptr`` equals the size,
modulo twice the size) or the 16-row table is full. A ring of size 0 counts
as not set up rather than full, and no line can spill until software has set
one up. A write of the size empties the ring by setting both pointers to 0,
and rows already in the table keep their locations. A read pointer of twice
the size or more is a software error that makes the room left wrong, but a
spill still takes a slot of the ring. The slot, its location and the room
left are registered from the write pointer and the size, so a spill takes E3
four cycles after the previous one, or after a write of the size, at the
earliest. The table row holds the line address and the spill location.
Probes and later writes of that line find the row. ``SPILL_COUNT`` counts
new rows only, so a later write of a line that already has a row is not
counted.

Slots are taken in E3 order, but a spilled line leaves on ``dw_`` through the
drain like any other write (see In-flight buffer), so spill writes are not
in slot order. A line that spills on a replay or a retry takes a later slot
than a younger line that spilled at once, and when both are ready the drain
takes the older one first. A drain read that finds the DRAM write register
held can also be overtaken by a younger spill. What holds is that each slot
taken gets the raw write of its row's line, and that once no spilled line
is left in the buffer, ``wptr`` has advanced once for each slot written
since the last write of the size. Software therefore finds a spilled line
through its row, not by its place in the ring.

The interrupt is asserted while the table is not empty and the interrupt is
enabled. Software rebuilds each page that has rows while the block holds
the page (see Page invalidate). It copies the spilled lines out, rewrites
the page and its record in memory, and then releases the page, which drops
every spill row of the page.

A line that must spill while the table or the ring is full, or less than
four cycles after the previous spill, stays in its buffer entry, raw, and is
retried through the pipeline once a spill is possible again (see Misses and
replays). ``ev_ready`` falls only when the buffer is full, and with the
buffer full of such lines it stays low until software has released a page
with rows. The page hold needs no free buffer entry, so software can always
do that. The table is lost at a core reset, which is an open item of the
design review.

Units
-----

=================  ==============================================================
unit               job
=================  ==============================================================
lira_imc           top: ports, reset synchronizers, unit instances
imc_ingress        ``ev_`` handshake, two-entry input queue, E0 slot arbitration
                   (record and tag writes, tag init, replays, invalidate, new
                   lines), page invalidate and page hold
imc_compressor     three stages beside E1 to E3: deltas and zero and repeat
                   tests; range checks and smallest encoding; slot-form packing
imc_meta_pipe      one-cycle lookup (SRAM read, tag compare, way select), prefix
                   sum, placement decision with same-page forwarding, record
                   and tag writes, fill write, victim choice, tag init
imc_miss_queue     eight page misses, ``mf_req_``, ``mf_fill_``, the set's tag
                   words, replay release in acceptance order
imc_spill          16-row spill table, ring pointers, search by probes and
                   evictions, row drop at a page release
imc_buffer_ctrl    48 entries (``BUFFER_DEPTH``), entry states, age order,
                   two-port line search, replay and drain selection, buffer
                   read-port arbitration, held lines of the held page
imc_probe          probe pipeline and answers, in request order
imc_write_out      ``dw_`` output queue and ``mf_wb_`` write-through queue
imc_regs           AHB-Lite slave on ``hclk``, register access handshake to the
                   core, interrupt synchronizer
imc_core_regs      the register file in the core domain: control, status,
                   counters, spill ring, page invalidate and release, MBIST
                   commands
imc_mbist          March C- controller on ``clk``, collar control, pass and
                   fail per SRAM
imc_sram_meta      ``fakeram_256x128`` with its BIST collar
imc_sram_tag       ``fakeram_256x64`` with its BIST collar
imc_sram_buf       ``fakeregfile_64x64`` with its BIST collar, one write and one
                   read port on ``clk``
imc_clock_gate     ICG wrapper (``ICGx1_ASAP7_75t_L``), test enable
imc_sync           two-flop synchronizer wrapper
=================  ==============================================================

Memories
--------

================  ======================  =====  ===============================================
use               macro                   count  organisation
================  ======================  =====  ===============================================
records           ``fakeram_256x128``     8      way w: record bits 127:0 in macro 2w, 255:128
                                                 in macro 2w+1; all four ways read together
tags              ``fakeram_256x64``      2      macro m holds ways 2m (bits 26:0) and 2m+1
                                                 (bits 53:27), each ``{valid, tag[25:0]}``;
                                                 bits 63:54 are written zero
buffer data       ``fakeregfile_64x64``   8      macro b holds bytes 8b to 8b+7 of every entry
================  ======================  =====  ===============================================

The SRAMs read synchronously: the address is presented in the cycle before,
and the data is valid after the clock edge. ``fakeram`` outputs are unknown
after a cycle with ``ce_in`` low, so no logic may use them then. The kit's
model of ``fakeregfile_64x64`` has the wrong ports, so the project has its own
(``rtl/models/fakeregfile_64x64.v``, used only in simulation). A read and a
write of the same regfile row in one cycle return the old data. The kit's
SRAM views are typical-only and abstract, so every SRAM timing figure is an
estimate.

Eviction pipeline
-----------------

====  ==========================================================  ==========================
step  metadata                                                    compressor
====  ==========================================================  ==========================
E0    slot granted, SRAM address presented, entry allocated       --
E1    SRAM read, tag compare, way select (one cycle)              deltas, zero and repeat
E2    slot sizes summed in groups of eight, E4 update merged      range checks, smallest
E3    group totals, placement decision, record update             slot-form packing
E4    location adds, buffer write, record or tag write,           --
      write-through
====  ==========================================================  ==========================

E0 is the only step that waits, and E1 to E4 advance every cycle. The E0
slot goes to the first of these requests:

1. a record or tag write from E4
2. the tag init, after a reset or a memory test
3. a replay or a retry read from the buffer (the fill write rides on the
   first replay of its miss entry)
4. a page invalidate
5. a new line from the input queue

The address is chosen from registered requests only, so a replay that cannot
take its slot leaves E0 idle in that cycle rather than passing it down. A
replay read that is dropped to keep the replay order (see Misses and replays)
is not a request.

A line, new or replayed, also needs room in the write-through queue (8
entries, a 7-slot ring and its output register) for every update that may
reach E4 ahead of it. The check is registered, so it is made one cycle
early::

    queued + pushed this cycle + lines in E1 to E3 + 2 <= 8

``ev_ready`` is a register output. It is high when the core is enabled and
initialized, no memory test runs, the two-entry input queue will not be full
after this cycle, and the buffer will have more free entries than the queue
holds lines.

New lines also wait at E0 while ``BUFFER_DEPTH - 12`` (36) or more buffer
entries are allocated and a miss entry is filled, replaying or closing. The
check is registered. Without it the buffer fills up with new lines, the drain
is forced ahead of the replays (see In-flight buffer), and the lines that wait
for those replays keep the buffer full.

The compressor is given slot class 7 for every operation that did not hit,
so a line that waits is stored raw.

Every record update decided in E3 stands in E4 for one cycle. An operation of
the same page in E3 decides on the E4 record, and one in E2 merges it as it
moves on. One in E1 registers the update beside its record and merges it in
E2, which keeps the forwarding multiplexer out of the one-cycle lookup. Since
the record write in E4 takes the next E0 slot, every later lookup reads the
updated SRAM. Class fields never change after a fill, so the slot-size sums
need no forwarding. Freeing an overflow entry clears only its valid bit.

Misses and replays
~~~~~~~~~~~~~~~~~~

A lookup that misses writes its raw line to its buffer entry at E4, marked
waiting, and joins the open miss entry of its page or opens one. A miss entry
keeps the page, the set's two tag words from its lookup, the way it will
fill, and the record once it arrives. The tag SRAM has no write mask, so
every tag write of a set (a fill or an invalidate) also updates the words
kept by the set's miss entries and the words carried by missed lookups of
the set in E2 to E4, including one that opens its entry in that cycle. The
replaying entry's words are held in registers and refreshed in the same way.
An entry's ``mf_req_`` is skipped while the write-through queue holds its
page, until a write-through leaves, and other entries can request meanwhile.

Filled entries replay one at a time, the lowest-numbered first. An entry is
passed over while another entry of the same set is replaying, closing, or
filled again after its fill write, so that its fill cannot take the way of a
page whose lines still replay. New lines of a filled, replaying or closing
entry's page wait at E0. The fill write goes in the E0 slot of the entry's
oldest waiting line, which takes its record from the fill and reads nothing,
and only when no operation of the page is in E1 to E4, at least one way of
the set is not held, and no page invalidate is in flight or has finished in
the last cycle. The other waiting lines replay on later slots in acceptance
order.

Once none of its lines waits, the replaying entry moves to the closing slot
and the next filled entry starts to replay. The closing entry stays open for
five cycles, by which time its last replay has left E4 (it needs four), and
then closes, so a later line of the page is an ordinary hit. There is one closing slot, and a
replaying entry whose lines are done waits while it is taken. A line that
goes back to waiting at E4 on its own entry keeps a replaying entry replaying,
and returns a closing entry to the filled ones, with its fill already
written, so that it replays again without a second fill write.

A replay reaches E0 through the buffer read port. A replay read that does not
get its E0 slot (a record write from E4, no write-through room, or a fill
write that cannot go) is read again later. Younger lines of its entry may
have been read in the three cycles after it, and those reads are dropped
before E0 and repeated too. The replays therefore keep acceptance order, and
the fill write always rides on the oldest waiting line.

A line that misses while all eight entries are open waits unattached. When
an entry for its page opens, an attach search takes the eviction-side line
search port for one cycle. Two kinds of waiting line are retried as new
lookups:

==================  =======================================================
waiting line        retried when
==================  =======================================================
unattached miss     a miss entry is free
spill wait          a spill is possible (a free row, room in the ring and
                    four cycles since the previous spill)
==================  =======================================================

A spill wait is not retried while a miss entry is filled, replaying or
closing. An unattached miss needs no such hold, because its page has no
miss entry (the entry that opens for the page attaches it). Neither kind is
retried from the write of ``INVAL_PAGE_HI`` until the invalidate has left E4
and searched the buffer, and a line of a held page is neither retried nor
attached until the release makes it an unattached miss (see Page
invalidate). A lookup whose line has an older write still
waiting or being retried goes back to waiting with that write's flags, so
the writes of one line are placed in acceptance order.

Replays and retries are offered to the read-port selection in turns, each
kind in every other cycle. The buffer registers its candidates from the
offer, and a line offered in two cycles running would be selected in the
first and leave the second selection empty.

The victim is the lowest invalid way that is not held, otherwise the first
way that is not held counting from a 16-bit LFSR. A way is held by an
operation of its page in E2 to E4 (in E4 only with a record update), and an
operation in E1 holds every way of its set until its compare is registered.
The page of a replaying or closing entry keeps its way because no other entry
of its set fills meanwhile. If every way is held, the fill waits. The cache
is write-through, so a victim needs no write-back.

Operations in E2 to E4 hold at most three ways, so a fill finds every way
held only while a lookup of its set is in E1. Once a fill write has been
refused for that reason, new lines of every page wait at E0 until the fill
write has gone. Holding them in the refused cycle alone is not enough,
because the replay returns through the read port four cycles later at the
earliest, and a new lookup of the set could reach E1 just ahead of it on
every return. Under the hold only replays, retries and the page invalidate
enter E1, and each of them can spoil only a bounded number of returns.

In-flight buffer
----------------

Each entry holds the line address, its state, the stored form's class and
location, a record write-through link, its waiting flags, a pointer to the
next older entry of the same line with a flag for the newest, and its age
relative to every other entry. The data sits in the buffer SRAMs at the
entry's row.

==========  =======================================================================
state       meaning
==========  =======================================================================
free        not allocated
pipe        between E0 and E4; a probe that finds it waits until the buffer write
waiting     raw line stored, waiting for a fill, a miss entry, a spill row or
            the release of its page
ready       stored form and location known; waiting for the drain
output      read into the DRAM write register, data write not yet accepted
written     data write accepted, the record write-through of a move or move
            back not yet accepted
held        complete, kept until a forwarding probe that found it has read its row
==========  =======================================================================

The drain takes the oldest ready entry that has no older entry of its line
still allocated, so writes of one line reach ``dw_`` in acceptance order. A
line written into an overflow slot while a write-through of its page is
queued is held back from the drain until every earlier write-through has
been accepted, because memory may still name another line in that slot until
then. An entry of class 0 needs no read and does not use the drain. It
completes on its own path, one entry a cycle, once no older entry of its
line is allocated. An entry is freed once its data write and, for a record update, its
write-through have both been accepted, and up to two entries are freed per
cycle.

The buffer read port serves the drain, replays and retries, and forwarding
probes. A read takes three steps: the candidates of each kind are
registered, the oldest of one kind is picked, and its read is issued. The
drain is forced when ``BUFFER_DEPTH - 8`` entries (40 of 48) or more are
allocated, or after 16 cycles without a drain while one is possible, that
is, while some ready entry may be taken by the drain. These cycles are
counted also while ``dw_ready`` keeps the DRAM write register full, so a
drain that waited for ``dw_ready`` is forced as soon as the register is
free. A forced drain comes first, then replays, then retries, then probes,
and last the drain. A probe takes the port from a drain that was not
forced.

Full-rate evictions can keep the drain forced for as long as they last, so
replays and retries get a turn of their own. A wait count starts when an
offered replay or retry loses the selection to a forced drain or a probe. It
goes on in every cycle after, since replays and unattached misses are offered
only in every other cycle, and it ends when a replay or retry takes the
port. After 15 cycles the turn is pending, and the next replay or retry
offered comes ahead of the forced drain. A cycle that a probe takes leaves
the turn pending. A line that waits for a spill row, a miss entry or the
release of its page is thus read at most 19 cycles after it is first offered
while the buffer stays full (15 cycles of count, one to the next offer and
two more when a probe takes that one), unless a replay or an older line of
its kind takes that turn. The buffer may then fill further, and
``ev_ready`` holds evictions back.

A probe read never loses the port in more than 16 cycles running. After 15
losses the next selection is left empty, and the probe takes the port in the
cycle after, ahead of a forced drain, a replay or a retry. A forward thus
holds the probe's read step for at most 17 cycles, and forwards take at most
one port cycle in 17 from the write path, which keeps more than the 0.88
that the sustained workload needs (see Buffer read port). With at most five
probes ahead of it (two queued and three in the probe's steps), an answer
comes at most 6 x 17 + 2 = 104 cycles after the probe is accepted, unless a
probe waits for a buffer write of its line. The buffer may then fill, and
``ev_ready`` holds evictions back.

A drain read is not started once the DRAM write register has been held for
two cycles running. A drain read that finds the register held leaves its
entry ready, and the entry is a drain candidate again in the next cycle, so
that only the two drains already selected after it can overtake it.

Probes
------

A probe waits in a three-slot request queue. ``pr_ready`` ignores a probe
leaving the queue in the same cycle, which keeps the port path short, and
the third slot makes up for it. From the head of the queue a probe searches
the buffer, the input queue and the spill table, and an eviction accepted on
the same edge as the probe is already seen. The search registers the raw
match vector, and the newest matching entry is picked in the next cycle, so
the E1 commit of a new line never reaches the pick. An entry allocated after
the search was accepted after the probe and may be missed, and an entry that
completes or is freed before the pick drops out, which leaves the record in
memory or the spill table current. Once picked, an entry is locked against
reuse until the probe has read it. The newest entry of the line answers. A probe that finds its line in the input queue or between E0 and
E4 waits until the buffer write, so it is ordered behind any pending move of
that line. Answers come in request order, six cycles after the probe is
accepted when nothing else holds the read port.

====  ========  ==================================================================
kind  name      answer
====  ========  ==================================================================
0     miss      nothing buffered; the record in memory is current for this line
1     forward   the stored form, its class and its location (0 while waiting, raw
                as class 7)
2     location  the data write was accepted but the record write-through of a
                move was not, or the line is in the spill table: its location
====  ========  ==================================================================

Page invalidate
---------------

Software rebuilds a page while the block holds it. A write of
``INVAL_PAGE_HI`` issues the invalidate of page P, which starts the hold, and
a write of ``PAGE_RELEASE`` ends it. Writes of P that arrive meanwhile wait
in the buffer and are placed on the rebuilt record after the release.

From the write of ``INVAL_PAGE_HI`` on, new lines of P wait at E0 and no
waiting line of any page is retried. The invalidate waits until P has been
clear for five cycles, that is, with no operation of P in E1 to E4, no miss
entry of P and no write-through of P queued. The five cycles cover retries
that were picked before and may still be on their way to E1. The invalidate
then takes the E0 slot, below replays. Its lookup clears the valid bit of the
hit way with a tag-word write in the E4 write slot.

P is held from that E0 slot on. While the invalidate is in flight, one search
of the buffer marks every waiting line of P as held (spill waits and
unattached misses, since P has no miss entry). The search takes the
eviction-side line search port for one cycle, as an attach search does. Once
the invalidate has left E4 and the search is done, new lines of P take E0
again and retries of other pages go on. Every later lookup of P waits as a
held line: its raw line is written to its buffer entry at E4 with no record
change, no miss entry and no spill. Held lines are not retried, and a probe
forwards them raw as class 7 like any waiting line. They keep their buffer
entries, so a long hold of a busy page can fill the buffer and hold
``ev_ready`` low until the release.

``STATUS.invalidate_busy`` stays high until no entry of P is ready, in the
DRAM write register or written, that is, until every data write and
write-through of P placed before the hold has been accepted. Then
``STATUS.page_held`` is set. The spill rows of P, their ring slots and P's
region in memory now hold every write of P placed before the hold, and they
do not change until the release. The hold needs no free buffer entry, miss
entry or spill row, so it completes also while the buffer is full of lines
waiting to spill, as long as the channel accepts writes.

A write of ``PAGE_RELEASE`` releases P. Every spill row of P is dropped and
the held marks are cleared, so P's held lines are retried as unattached
misses. Each of them misses, since the tag was cleared, opens or joins a
miss entry and is placed on the record then in memory, in acceptance order.
From the release on, a probe of a spilled line of P with no buffered write
answers miss, so software writes the rebuilt lines and record before the
release. A release written while the invalidate is still busy takes effect
as soon as P is held, and a release with no invalidate in progress is
ignored.

One page is held at a time. A second invalidate is taken and waits, with
``STATUS.invalidate_busy`` high, until P is released, and new lines of its
page take E0 meanwhile.

Throughput
----------

Peak throughput is one eviction and one probe per cycle, reached when every
lookup hits and no line moves. The sustained workload (90% metadata hits, 5%
class changes) must reach 0.8 evictions per cycle. The E0 slot and read-port
budgets that allow it are derived in the last section.

Registers and MBIST
-------------------

All registers are in the core domain and reset only by ``rst_n``. The AHB
slave passes each access to the core over a level four-phase handshake, one
access at a time, and holds ``ahb_hreadyout`` low until the core answers,
about 7 to 8 ``hclk`` cycles per access. Each half of the handshake is held
in reset while either domain's reset is seen locally. The acknowledge and
its synchronizer reset to 1, so the slave issues nothing until the core half
is out of reset, and the core serves nothing until it has seen the request
low after its own reset. A counter is read as a consistent 32-bit value in
the answer. The event pulses are registered, so a counter shows an event one
cycle after it. ``MISS_COUNT`` counts every lookup that missed, retries
included. The register map is in the interface document.

The core is idle when ``CTRL.enable`` is low, the buffer and the input queue
are empty, no page invalidate is in progress and no page is held. Clearing
``enable`` stops only the acceptance of new lines, and the lines already
accepted go on to completion. While a test runs the core acts as disabled.

MBIST runs March C- at ``clk`` speed on three groups started from AHB: G0 the
eight record macros, G1 the two tag macros, G2 the eight buffer macros
(written through the write port, read through the read port). A start is
taken only while the core is idle and no test runs. MBIST overwrites the
tags, so ``init_done`` is low while it runs and the core runs its tag init
again when the test ends.

Scan
----

Flops are swapped for ``SDFHx*`` after synthesis and stitched after placement
into 16 chains balanced within 2%, with a lockup latch where a chain changes
clock. Once the clock tree is built, the chains are formed again leaf by leaf
of the tree, so that most links join flops on one leaf buffer and keep hold
at the fast corner without delay cells. No chain ends on a synchronizer's
first stage. ``scan_out`` is tied low in the RTL.

Floorplan
---------

The block is a 2.5:1 rectangle whose long south edge abuts the channel
controller's partition. The 18 macros sit in one row along the north edge,
flush with it, so that the band between them and the south edge is free for
the logic that drives the four wide buses. West to east the block holds:

* a logic column at the west edge with the AHB slave, the register file,
  MBIST and the clock and reset entry, beside the west-edge pins
* the eight buffer macros in two rows of four, above the probe pins
* the record group above the DRAM write and metadata pins, eight record
  macros with the two tag macros stacked in its middle, so that the tag
  compare and the way select sit at one place

Every kit macro has all its pins on one side edge, on M4. The macros are
therefore placed in R0 and MY pairs that face a shared pin channel of 6 to
10 um. R0 puts the read data at the bottom of the macro, nearest the lookup
logic, with clock, address and controls at the top. Each channel holds the
BIST collar muxes, room for about five hold buffers per SRAM input (the
macros need 50 ps of hold) and a clock buffer beside the macros' clock pins.
The macros block M1 to M4 only, so the bus wires cross them on M5 to M7.

The south band holds the bus logic above its own pins: the compressor above
the eviction pins, the line search and probe pipeline above the probe pins,
the drain and output queue above the DRAM write pins, and the miss queue,
fill and write-through queue above the metadata pins.

=============  ==============================  ======  =================
edge           ports                           pins    span (plan)
=============  ==============================  ======  =================
south          ``ev_`` eviction in             554     0 to 77 um
south          ``pr_`` read probe              613     77 to 162 um
south          ``dw_`` DRAM write out          554     162 to 239 um
south          ``mf_`` metadata fill           619     239 to 325 um
west           AHB-Lite and ``ahb_irq``        114     --
west           test                            34      --
west           clocks and resets               4       --
=============  ==============================  ======  =================

The south spans are measured from the west corner. Each field is LSB first,
west to east. The exact order is in the pin order file, which the flow
generates and hands over with the other views.

Clocks
~~~~~~

``clk`` enters on the west edge and runs east on a trunk along the south
band, with branches north into the macro pin channels. The SRAM clock pins
are taken off the general macro tree and fed from the clock buffer in each
channel (a BUFx12 at the pins), driven from the nearest clock buffer one
level above the leaves of the register tree, so that the SRAMs are clocked
about when the flops are.
The lookup launches from these pins and their inputs need 50 ps of hold, so
a late SRAM clock would cost setup time in the lookup and hold margin at the
inputs. Clock-pin slew is at most 60 ps at the typical corner. ``hclk`` has a
small tree of its own in the west column.

A clock gate sits at the top of its gated subtree, so its clock pin is reached
200 to 280 ps before the flops it feeds, and its enable has that much less
time than a flop's data. Every gate's enable therefore comes from a register,
or from a few gates after one. Where the true load condition is late (a port
ready, the E0 grant, the E3 decision), the gate opens on a registered superset
of it, and the late signal selects the load behind the gate or is not needed
because the target is free.

Power
~~~~~

Standard-cell rails run on M1 and M2, with sparse straps on M5 and M6. Each
macro gets a grid from those straps to its M4 supply pins. M7 carries power
only where the straps need it, since it is the top signal layer. M8 and M9
form a full mesh, and the block's VDD and VSS pins are M9 stripes of that
mesh. The static IR drop is at most 3% per rail with 5 mW per record macro
and 3 mW per other macro (70 mW of macros in all, estimates).

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops are LVT, and so are the clock buffers but for one group: the tree
balances the three gated branches of the port registers (the ingress slot
registers and the DRAM write register) about 45 ps ahead of the rest, so
the routed layout's threshold-swap ECO slows the leaf buffers of those
branches, and a few of their parents, to RVT, which brings the port
registers within the port skew limit with no wire changed (97 clock
buffers in the layout of route 10). The same ECO makes four data buffers
on input hold paths RVT. SLVT is used on critical paths only, for at most
35% of the cells.

Derivation of the main sizes
----------------------------

The outline and the pin spans below are the plan's estimate. The outline is
computed again with the same formula from the first synthesis and frozen at
RTL freeze. The SRAM figures come from the kit's typical-only abstract
views, so every figure that uses them is an estimate.

Macro area
~~~~~~~~~~

=================  =====  ================  ===========
macro              count  size (um)         area (um2)
=================  =====  ================  ===========
fakeram_256x128    8      16.72 x 84        11,235.8
fakeram_256x64     2      16.72 x 42        1,404.5
fakeregfile_64x64  8      8.36 x 28         1,872.6
total              18                       14,513.0
=================  =====  ================  ===========

Outline
~~~~~~~

Utilization counts standard cells and macros over the core area, so with
``A_cells`` from synthesis::

    A_core = (A_cells + 14,513 um2) / 0.52
    W = sqrt(2.5 * A_core)
    H = W / 2.5

The plan's estimate is 325 x 130 um (42,250 um2). It corresponds to about
7,460 um2 of standard cells, or 0.15 um2 for each of the 50,000 cells.

Cells at synthesis
~~~~~~~~~~~~~~~~~~

The synthesized netlist of route 8 (RTL of b38f8d1) has 109,983 standard
cells, 22,862 of them flops, and 15,753 um2 of standard-cell area, against
the estimate of about 50,000 cells and 7,460 um2. The average cell is
0.143 um2, close to the 0.15 um2 assumed above, so the area is over the
estimate because of the count alone. The plan gave no split by unit. The
measured split is below, from the run record "Synthesis sizes and register
fanout", section "Sizes against the plan", which also lists the register
groups of each unit.

===================  =======  ======  ==========
unit                 cells    flops   area (um2)
===================  =======  ======  ==========
imc_buffer_ctrl      31,710   6,799   4,791
imc_compressor       16,399   3,479   2,299
imc_miss_queue       14,863   3,988   2,350
imc_meta_pipe        12,115   1,604   1,524
imc_write_out        9,491    2,964   1,520
imc_spill            6,935    1,344   1,109
imc_ingress          5,291    1,161   663
imc_probe            4,359    1,055   579
SRAM wrappers (18)   4,178    0       392
imc_mbist            2,253    60      224
imc_core_regs        1,993    319     252
imc_regs             333      80      43
synchronizers, top   63       9       7
total                109,983  22,862  15,753
estimate             50,000   --      7,460
===================  =======  ======  ==========

Most of the excess lies in the units that hold lines, records and buffer
entries. Their state is set by the widths of the line (512 bits),
the record (256), the line address (40) and the location (37), times the
depths that this plan chose. The buffer control holds 48 entries of 103
bits, an age matrix of 1,128 bits and the one-hot vectors of the read-port
selection (6,648 flops), and with its two address searches over 48 entries
it is 31,710 cells by itself. The miss queue keeps the fill record and the
set's tag words in each of its eight entries (3,208 flops), because fills
return in any order and the entries replay one at a time. The compressor
carries the line through E1 to E3 and registers both the raw line and the
slot form at E4 (2,560 flops), because the placement decision arrives only
at the end of E3. The write-through queue holds seven records and its
output register (2,362 flops). Over the block there are 3.8 other cells for
each flop.

The buffer depth moves the count most. It stays at 48 for the reason given
in the run record "Buffer depth and size": 32 entries reached 0.71
evictions per cycle in the core's unit-level workload against the goal of
0.8, so the throughput goal binds before the cell estimate. The outline was
computed from the first synthesis, as described above, so these counts do
not change it.

Macro row and south band
~~~~~~~~~~~~~~~~~~~~~~~~

The row holds eight record columns, one tag column and four buffer columns:
8 x 16.72 + 16.72 + 4 x 8.36 = 183.9 um of macros. It needs seven pin
channels: four between record pairs, one beside the tag column and two
between buffer pairs. At 6 to 10 um each the row is 226 to 254 um long, which
leaves at least 71 um of the 325 um for the logic column and spacing.

The record macros are 84 um tall, which leaves 130 - 84 = 46 um below them,
about 45 um after the macro halo. That is the south band, about 166 rows of
0.27 um.

South pins
~~~~~~~~~~

The four buses have 554 + 613 + 554 + 619 = 2,340 pins on a 325 um edge, an
average pitch of 325 / 2,340 = 0.139 um. That is about three M5 tracks
(0.048 um) or two M7 tracks (0.064 um) per pin, which leaves room when the
pins are spread over more than one vertical layer.

Buffer depth
~~~~~~~~~~~~

An entry is held from E0 until its data write is accepted, and a missed line
also for the fill. At ``r`` evictions per cycle, a miss rate ``m``, a drain
latency ``D`` and a fill latency ``F`` (both in cycles), the buffer holds
about::

    N = r * D + r * m * F

``D`` is about 10 cycles (E0 to E4, the drain choice, the buffer read, the
output queue and the port register). We take ``F`` as 200 cycles for a DRAM
read through the channel controller. At r = 0.8 and m = 0.10 this gives
8 + 16 = 24 entries.

Not every entry is usable for this. New lines are held at E0 while
``BUFFER_DEPTH - 12`` or more entries are allocated and a miss entry is
filled, replaying or closing (see Eviction pipeline), so a buffer that runs
above that level stops new lines whenever a fill is replayed. ``N`` must
therefore stay below the hold level, and a depth sustains at most::

    r = (BUFFER_DEPTH - 12) / (D + m * F)

The table gives, for F = 200, the entries to spare below the hold level at
r = 0.8, and the fill latency that each depth covers at that rate.

=====  ==========  ================  ========================
depth  hold level  entries to spare  ``F`` covered at r = 0.8
=====  ==========  ================  ========================
32     20          -4 (r = 0.67)     150 cycles
48     36          12                350 cycles
64     52          28                550 cycles
=====  ==========  ================  ========================

At 32 entries the rate falls short of the goal of 0.8, as it did in the run
at that depth (0.71 evictions per cycle, see Cells at synthesis). The
plan's 48 entries leave 12 entries below the hold level, about 15 cycles of
evictions at 0.8 per cycle, for ``dw_ready`` held low or a burst of misses.

The drain is forced at ``BUFFER_DEPTH - 8`` = 40 entries. The 8 entries
above that cover the lines already committed when the drain takes over: two
in the input queue and five in E0 to E4.

E0 slots
~~~~~~~~

Every eviction takes one E0 slot. A missed line replays once (0.10 per
eviction, and the fill write rides on the first replay, which reads nothing),
and a move or a move back costs one record write (0.05 per eviction)::

    slots per eviction = 1 + 0.10 + 0.05 = 1.15
    at 0.8 evictions per cycle: 0.8 * 1.15 = 0.92 of the slots

Page invalidates and the tag init after a reset are rare and use part of the
remaining 8%.

This budget counts one slot per replay. The testbench's workload run
reaches 0.805 evictions per cycle, and 0.798 to 0.830 with ``+seed=1`` to
``+seed=9``. New lines waited behind a refused fill write (see Misses and
replays) in at most 16 cycles of any of these runs. E0 is
taken in 96% of its cycles there, and most of the others are cycles in which
the next new line waits behind a replaying page.

Buffer read port
~~~~~~~~~~~~~~~~

At 0.8 evictions per cycle the port carries 0.80 drains and 0.08 replays per
cycle, 0.88 in all, which leaves 0.12 reads per cycle for probes that are
answered with a forward. Miss and location answers do not read the buffer.

The selection step in front of the port makes one choice per cycle. Per
accepted eviction in the workload run it makes about 1.03 drain selections
(0.03 of them lost to a probe that takes the port and 0.04 reads that find
the DRAM write register held), 0.14 replay and retry selections, and it is
idle for 0.06 with no candidate, about 1.22 in all. Class-0 lines (0.04 per
eviction) complete beside it and take no selection.

One-cycle lookup
~~~~~~~~~~~~~~~~

The E1 path runs from the SRAM clock pins through the tag compare and the way
select into the E1 registers. At the slow corner we estimate:

==================================================  =========
item                                                ps
==================================================  =========
SRAM clock to output (kit typical model)            218
10% derate for the slow corner                      22
route from macro outputs to compare and select      60
tag compare, 26 bits and valid, into four hits      145
way select, 256 bits from four ways                 170
setup of the E1 register                            40
total                                               655
available, 1,000 ps less 30 ps of uncertainty       970
margin                                              315
==================================================  =========

The BIST collar muxes sit on the SRAM inputs, in the E0 address path, and
not in this one. An SRAM clock that is early by some amount adds it to this
margin and takes it from the E0 path into the SRAM address setup of 50 ps.
The record macro's clock pin is 0.4 um below its top edge, about 85 um from
the south band. An unbuffered leaf wire of that length would give about
73 ps of slew and 53 ps of extra SRAM clock lateness, which is why each pin
channel has its own clock buffer.
