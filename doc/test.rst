Lira-IMC memory BIST, scan and testbench
========================================

Memory BIST
-----------

The 18 SRAMs are tested by one March C- controller on ``clk``, at the full
core clock. It drives the BIST collars, which are input muxes on the same
SRAM inputs that the one-cycle lookup uses, so functional timing is closed
with the collars in place. The macros are tested in three groups, and the
macros of a group are tested together with the same address and data.

=====  ===============================  ======  =======================================
group  macros                           rows    access
=====  ===============================  ======  =======================================
G0     ``u_rec_0`` to ``u_rec_7``       256     single port
G1     ``u_tag_0``, ``u_tag_1``         256     single port
G2     ``u_buf_0`` to ``u_buf_7``       64      written through the write port, read
                                                through the read port
=====  ===============================  ======  =======================================

The selected groups are tested one after another, G0 first. Each group gets
March C- twice, once on a solid background and once on a checkerboard
(alternate bits, inverted on odd rows). The elements are: write 0 ascending,
read 0 and write 1 ascending, read 1 and write 0 ascending, read 0 and write
1 descending, read 1 and write 0 descending, and read 0. Every read or write
takes one cycle, so a group takes 20 cycles per row: about 5,120 cycles for
G0 or G1 and 1,280 for G2, or 11.5 us for all three. Read data is compared
one cycle after the read, and a mismatch sets the macro's sticky fail bit.

===========  =================  =============================================
fail bit     macro              contents
===========  =================  =============================================
0, 2, 4, 6   ``u_rec_0/2/4/6``  record bits 127:0 of ways 0, 1, 2 and 3
1, 3, 5, 7   ``u_rec_1/3/5/7``  record bits 255:128 of ways 0, 1, 2 and 3
8            ``u_tag_0``        tags of ways 0 and 1
9            ``u_tag_1``        tags of ways 2 and 3
10 to 17     ``u_buf_0`` to     buffer bytes 8b to 8b+7 in macro b = bit - 10
             ``u_buf_7``
===========  =================  =============================================

The fail bits are in ``MBIST_FAIL``, and ``MBIST_STATUS`` bits 6:4 hold one
bit per group, set when any macro of the group failed.

Software runs the test as follows:

1. Clear ``CTRL.enable`` and wait until ``STATUS`` shows no buffer entries
   used (bits 22:16), no page invalidate busy (bit 2) and no page held
   (bit 4).
2. Write ``MBIST_CTRL`` with the groups in bits 2:0 and bit 8 set. The start
   is taken only while ``enable`` is low, the buffer and the input queue are
   empty, no page invalidate is in progress, no page is held and no test is
   running. A
   refused start still writes the groups field, and a running test keeps the
   groups it started with. A start with no group selected tests nothing,
   sets ``done`` one cycle later and is followed by the tag init.
3. Poll ``MBIST_STATUS`` until ``done`` (bit 1) is set.
4. Read ``MBIST_FAIL``. Any set bit names a failing macro.
5. Wait for ``STATUS.init_done``, which is low while the test runs and
   rises when the tag init after it has ended, then set ``CTRL.enable``
   again. The read path's probes are not accepted until then either
   (the interface document, Requests that meet, gives when ``pr_ready``
   falls).

The test overwrites the tags, so the core writes every tag row invalid again
when the test ends. The cached records are lost with them, which is harmless
because the cache is write-through.

The top-level testbench runs the test from the AHB port on fault-free SRAMs.
A second testbench top (``mbist_fault_tb``) makes single bits of the SRAM
simulation models stuck: a tag bit first, then a record bit and a buffer bit
with G1 left out. It expects exactly those macros' fail bits and group bits,
and all bits clear after a start with the faults removed. Because it writes
into the models, this bench counts in the RTL coverage and mutation checks
only, and not in the gate-level simulation or at a release.

Scan
----

After synthesis every flop is replaced by its scan version (``SDFHx*``).
After placement the flops are stitched into 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, and the chains are balanced so that the longest is at most
2% longer than the shortest. In ``shift`` mode (``test_mode`` and
``scan_en`` high) both clocks run at 10 ns, the synchronizer outputs are
forced inactive and the clock gates are forced on.

The chains are first stitched by placement location. The die is divided
into 16 bands of about equal flop count, and each band forms one chain. Once
the clock tree is built, each chain is ordered again leaf by leaf of the
tree, so that most links join flops on one leaf buffer. The clock-tree stage
writes the final order of every chain into the flow's scan report
(``scan_chains.txt``) after this reorder, over the list that placement wrote.

A lockup latch is inserted wherever a chain passes from one clock to
another, so that the shift holds with the skew between them. No chain ends
on the first stage of a synchronizer, because that flop captures from
another clock domain and its value may not have settled when it is shifted
out.

In ``func`` and ``mbist`` the scan enable is low, so the path from a lockup
latch into the other clock carries no data. The constraints bound it like
any other crossing (one core period, no hold check), and the ``shift`` mode
times it.

BIST grouping and chain order
-----------------------------

Chip integration needs the MBIST groups and the scan chains of the routed
block with their instance names. Every figure below is from route 8 (RTL of
b38f8d1, flow of 36d5a98) unless it names the RTL alone.

The final netlist is flat, so the hierarchy is part of every instance name,
and the netlist writes such a name as an escaped identifier
(``\u_rec_0/u_macro``). The SRAM instances of the three MBIST groups are:

=====  =====================  ==========================================  =========  ======  =========
group  macro                  instances in the final netlist              fail bits  cycles  time (us)
=====  =====================  ==========================================  =========  ======  =========
G0     ``fakeram_256x128``    ``u_rec_0/u_macro`` to ``u_rec_7/u_macro``  0 to 7     5,121   5.12
G1     ``fakeram_256x64``     ``u_tag_0/u_macro``, ``u_tag_1/u_macro``    8, 9       5,121   5.12
G2     ``fakeregfile_64x64``  ``u_buf_0/u_macro`` to ``u_buf_7/u_macro``  10 to 17   1,281   1.28
=====  =====================  ==========================================  =========  ======  =========

Within a group the fail bits follow the instance number, so a fault in
``u_buf_3/u_macro`` sets bit 13. The collar muxes of each macro carry the
prefix of its wrapper (``u_rec_0/``), and the buffer that drives its clock
pin is named after it (``sram_clkbuf_u_rec_0_u_macro``).

The cycle counts are those of the controller in the RTL of b38f8d1, and the
times are at the 1.0 GHz core clock. A group takes its 20 cycles per row
and one more cycle to be selected. Taking the start and draining the last
compare add four cycles to every run, so a run of all three groups takes
11,527 cycles (11.53 us) from the cycle that takes the start to ``done``.
Seen from the AHB port, the register write, the crossings and the polling
add some 60 cycles. The testbench measured about 11,584 cycles for all
three groups, 5,184 for G0 or G1 alone and 1,344 for G2, in the gate-level
simulation of route 8's final netlist that sign-off runs. The tag init that
follows every test adds about 256 cycles, one per tag row, before
``STATUS.init_done`` rises.

Route 8 has 22,858 scan flops in 16 chains of 1,428 or 1,429 flops (0.07%
apart) and two lockup latches. Chain 0 takes the southernmost band of
flops and chain 15 the northernmost, and neighbouring bands overlap because
they are cut between whole leaf buffers of the clock tree. The table below
was produced by ``flow/scripts/chain_summary.py`` from route 8's chain list
and final netlist. The script finds the clock of each flop by tracing its clock pin
back through the clock buffers and clock gates of the netlist to the port
``clk`` or ``hclk``. It also follows every link from a flop's output through
buffers, inverters and lockup latches to the next scan input, and it fails
if a listed flop is not in the netlist, if a link or a clock differs from
the list, or if a chain changes clock without a lockup latch. The units
are the top-level instances, with the flops that the chain takes from each
(``lira_imc`` is a flop of the top module itself). Every link leaves its
flop from QN, so a chain with an odd number of flops shifts out the
complement of what was shifted in, as the column inverted shows.

=====  ===============  ================  =====  ========  ==================  ====================  ============================================
chain  scan in          scan out          flops  inverted  clocks (flops)      lockup latches        units (flops)
=====  ===============  ================  =====  ========  ==================  ====================  ============================================
0      ``scan_in[0]``   ``scan_out[0]``   1,428  no        clk 1,428           none                  ``u_miss_queue`` 535, ``u_ingress`` 303
                                                                                                     ``u_write_out`` 300, ``u_probe`` 290
1      ``scan_in[1]``   ``scan_out[1]``   1,429  yes       clk 1,429           none                  ``u_miss_queue`` 1,075, ``u_ingress`` 270
                                                                                                     ``u_write_out`` 56, ``u_compressor`` 15
                                                                                                     ``u_meta_pipe`` 13
2      ``scan_in[2]``   ``scan_out[2]``   1,428  no        clk 1,428           none                  ``u_write_out`` 758, ``u_compressor`` 511
                                                                                                     ``u_ingress`` 99, ``u_probe`` 60
3      ``scan_in[3]``   ``scan_out[3]``   1,429  yes       clk 1,429           none                  ``u_compressor`` 786, ``u_write_out`` 402
                                                                                                     ``u_miss_queue`` 181, ``u_meta_pipe`` 30
                                                                                                     ``u_probe`` 26, ``u_mbist`` 2
                                                                                                     ``lira_imc`` 1, ``u_buffer_ctrl`` 1
4      ``scan_in[4]``   ``scan_out[4]``   1,429  yes       clk 1,429           none                  ``u_write_out`` 517, ``u_miss_queue`` 511
                                                                                                     ``u_ingress`` 225, ``u_compressor`` 88
                                                                                                     ``u_meta_pipe`` 48, ``u_probe`` 40
5      ``scan_in[5]``   ``scan_out[5]``   1,428  no        clk 1,428           none                  ``u_compressor`` 464, ``u_miss_queue`` 454
                                                                                                     ``u_ingress`` 146, ``u_meta_pipe`` 141
                                                                                                     ``u_write_out`` 125, ``u_probe`` 95
                                                                                                     ``u_rst_sync`` 2, ``u_buffer_ctrl`` 1
6      ``scan_in[6]``   ``scan_out[6]``   1,429  yes       clk 1,429           none                  ``u_write_out`` 568, ``u_compressor`` 421
                                                                                                     ``u_miss_queue`` 208, ``u_probe`` 84
                                                                                                     ``u_meta_pipe`` 72, ``u_ingress`` 70
                                                                                                     ``u_buffer_ctrl`` 6
7      ``scan_in[7]``   ``scan_out[7]``   1,429  yes       clk 1,429           none                  ``u_compressor`` 935, ``u_write_out`` 228
                                                                                                     ``u_meta_pipe`` 100, ``u_buffer_ctrl`` 82
                                                                                                     ``u_probe`` 60, ``u_miss_queue`` 23
                                                                                                     ``u_spill`` 1
8      ``scan_in[8]``   ``scan_out[8]``   1,428  no        clk 1,428           none                  ``u_miss_queue`` 736, ``u_meta_pipe`` 304
                                                                                                     ``u_compressor`` 208, ``u_spill`` 155
                                                                                                     ``u_ingress`` 12, ``u_core_regs`` 6
                                                                                                     ``u_buffer_ctrl`` 3, ``u_mbist`` 3
                                                                                                     ``u_probe`` 1
9      ``scan_in[9]``   ``scan_out[9]``   1,429  yes       clk 1,429           none                  ``u_spill`` 597, ``u_meta_pipe`` 300
                                                                                                     ``u_probe`` 232, ``u_miss_queue`` 227
                                                                                                     ``u_compressor`` 46, ``u_buffer_ctrl`` 17
                                                                                                     ``u_mbist`` 5, ``u_write_out`` 3
                                                                                                     ``u_ingress`` 2
10     ``scan_in[10]``  ``scan_out[10]``  1,428  no        clk 1,428           none                  ``u_buffer_ctrl`` 958, ``u_spill`` 366
                                                                                                     ``u_meta_pipe`` 102, ``u_miss_queue`` 2
11     ``scan_in[11]``  ``scan_out[11]``  1,429  yes       clk 1,429           none                  ``u_buffer_ctrl`` 1,163, ``u_meta_pipe`` 159
                                                                                                     ``u_spill`` 86, ``u_core_regs`` 17
                                                                                                     ``u_fabric_rst_seen`` 2, ``u_miss_queue`` 1
                                                                                                     ``u_ingress`` 1
12     ``scan_in[12]``  ``scan_out[12]``  1,429  yes       clk 1,429           none                  ``u_buffer_ctrl`` 826, ``u_meta_pipe`` 286
                                                                                                     ``u_core_regs`` 153, ``u_spill`` 56
                                                                                                     ``u_mbist`` 50, ``u_miss_queue`` 35
                                                                                                     ``u_ingress`` 23
13     ``scan_in[13]``  ``scan_out[13]``  1,428  no        clk 1,428           none                  ``u_buffer_ctrl`` 1,064, ``u_core_regs`` 143
                                                                                                     ``u_probe`` 128, ``u_spill`` 83
                                                                                                     ``u_ingress`` 10
14     ``scan_in[14]``  ``scan_out[14]``  1,429  yes       clk 1,345, hclk 84  after flops 1 and 85  ``u_buffer_ctrl`` 1,331, ``u_regs`` 80
                                                                                                     ``u_meta_pipe`` 12, ``u_core_rst_seen`` 2
                                                                                                     ``u_hrst_sync`` 2, ``u_probe`` 1
                                                                                                     ``u_compressor`` 1
15     ``scan_in[15]``  ``scan_out[15]``  1,429  yes       clk 1,429           none                  ``u_buffer_ctrl`` 1,347, ``u_probe`` 38
                                                                                                     ``u_meta_pipe`` 37, ``u_write_out`` 7
=====  ===============  ================  =====  ========  ==================  ====================  ============================================

Every chain starts and ends on ``clk``. Only chain 14 passes through
``hclk``. Its flops 2 to 85 are all 84 ``hclk`` flops of the block (80 in
``u_regs`` and the two stages each of ``u_hrst_sync`` and
``u_core_rst_seen``), so it holds both lockup latches. Each latch
(``DLLx1_ASAP7_75t_L``) is clocked by the clock of the flop ahead of it:

* ``scan_lockup_14_0`` on ``clk``, between flop 1
  ``u_buffer_ctrl/age_row[4].age_bit[47].earlier$_SDFFE_PP1P_`` (``clk``)
  and flop 2 ``u_regs/u_ack_sync/stage1$_SDFF_PP1_`` (``hclk``)
* ``scan_lockup_14_1`` on ``hclk``, between flop 85
  ``u_regs/hreadyout_r$_DFFE_PP_`` (``hclk``) and flop 86
  ``u_buffer_ctrl/age_row[4].age_bit[41].earlier$_SDFFE_PP1P_`` (``clk``)

The exact flop order of every chain is in the flow's scan report,
``scan_chains.txt``, which the clock-tree stage writes after its reorder
into ``build/flow/results/asap7/lira_imc/base/``. Each line holds the chain
number, the instance name as the database writes it (with the brackets
escaped by a backslash) and ``clk``, ``hclk`` or ``lockup``, in shift order
from ``scan_in``. ``make views`` hands it over as
``build/views/lira_imc_scan_chains.txt``. The ECO rounds keep the chains
and write no list of their own, so this copy is taken from the main flow's
results. ``make check-views`` fails if a flop or latch of the list is not an
instance of the view netlist, or if the ``scan_in`` or ``scan_out`` port of
a chain is missing from the block's ports.

In ``shift`` mode both clocks run at 100 MHz, so loading one pattern takes
as long as shifting the longest chain, 1,429 x 10 ns = 14.29 us on route 8.
Each load also unloads the response of the pattern before it, so a set of
``N`` patterns takes (``N`` + 1) x 1,429 x 10 ns plus its capture cycles.
The project has no ATPG, so there is no pattern count, fault coverage or
total scan test time for the block.

Top-level testbench
-------------------

The top-level testbench (``lira_imc_tb``) models the mesh, the read path,
the channel controller with its memory and software, and places every
accepted line on its page record by itself. Each ``dw_`` write, write-through, record
request and probe answer is checked against that placement as it leaves the
block, and every run ends by draining the block and reading back each line
and record from memory. The runs are named by their ``+test=`` argument.

Besides the data, class and location of each transfer, the scoreboard holds
the block to these order rules:

* The ``dw_`` writes of one line leave in acceptance order, also when they
  go to different locations (an overflow slot and then the packed slot).
* A probe of a line whose spill row stands from the probe's acceptance to its
  answer is never answered with a miss, and a location answer gives the
  row's location with class 7.
* A new spill write is matched to its line by its data, because the ring
  slot alone does not name the line. The generated evictions therefore never
  give a line that may take a new spill slot the data of another line still
  waiting for one, and a spill write that matches two waiting lines fails.
* Ring slots are taken in E3 order, but spill writes leave in drain order.
  A new spill write may therefore land on any slot that a line still waiting
  for its first spill write can have taken. Every run ends by checking that
  no slot before the last one written was skipped and that ``SPILL_WPTR``
  counts the slots written.

The runs ``review1`` to ``review4`` hold the cases of the design reviews. The
cases below were added to them, and the run ``ring`` was added for the
largest spill ring slots. Sign-off takes at most twelve runs, so
``review4`` runs its cases one after another with a core reset between
them. Its last six cases can also be run alone as ``review5``. They cover
the tag copies of the miss entries and of the lookups in flight, the spill bypass, the links and flags
that each buffer entry keeps and the ring location adder:

===========  ===========================================================  ================================================
run          case                                                         expected
===========  ===========================================================  ================================================
review1      three pages cached in one set, a miss of the set waiting     only the invalidated page is fetched again
             for its fill, an invalidate of each cached way in turn,
             then a line of every page
review2      a line grows, is written into its overflow slot again and    the move back leaves ``dw_`` after the overflow
             moves back, with the page's write-through held and 0 to 45   write
             lines held ahead of it by ``dw_ready``, a third of them
             with nothing to store
review2      the same grow, overflow write and move back behind 0 to 43   the move back leaves ``dw_`` after the overflow
             lines held by ``dw_ready`` that all have something to        write
             store, so that the move back takes every entry up to 45,
             and lines with nothing to store offered once ``dw_ready``
             is back
review3      a spill that waits for the full ring behind 16 lines held    lines keep being accepted, and the spill goes to
             by ``dw_ready``, while 32 more lines pass it                 the ring's next slot once software frees one
review3      a write of a spilled line one, two and three cycles behind   raw to the spill slot, although it fits its
             the write that spilled it                                    packed slot
review3      two lines that grow on pages with every overflow entry       the younger line takes the ring's next slot and
             taken: the older misses, waits 150 cycles for its fill and   the older the one after it, and the older
             spills on its replay, the younger hits and spills at once,   line's spill write leaves ``dw_`` first
             and ``dw_ready`` is held low behind a third line until
             both are ready
ring         a ring of 16,400 slots filled by 1,025 pages of 16 spills    every spill goes to the ring's next slot, also
             each, with software releasing a page's rows before the       from slot 16,384 on, and ``SPILL_WPTR`` reads
             next page spills                                             16,400
review4      ``dw_ready`` low while the buffer fills on eight cached      every answer within 104 cycles of its probe and
             pages, then a hit in every cycle and a probe of a recent     within 17 cycles of the previous one, and 16
             line in about every other cycle for 4,000 cycles, with the   evictions or more in 17 cycles
             drain forced throughout
review4      four pages of one set cached with slot class 5, a hit of     the line's ``dw_`` write is accepted within 200
             class-2 data at a random line offered in every cycle for     cycles of its acceptance, while the hits go on
             4,000 cycles, and three cycles in a line of a fifth page of
             the set, whose fill returns 40 cycles after its request
review4      nine spills in a 16-slot ring, released; with the core       both pointers read 0 after the size write, and
             disabled the ring moves to a new base with 3, 2 and 1        the spill lands in slot 0 of the new ring
             slots in turn, and one more line must spill
review4      a line of a page with a spill row waits unattached (eight    the line is placed under the rebuilt record
             misses with held fills) when software invalidates the        after the release, and nothing of the page
             page after a tag test; a fill returns during the hold,       reaches ``dw_`` or ``mf_wb_`` during the hold
             and software rebuilds the page and releases it
review4      a spill written behind a ``dw_`` transfer held by            the invalidate stays busy until the spill is in
             ``dw_ready`` (high one cycle, low 1 to 6 cycles, then high   the ring's only slot, and the next page's spill
             every third cycle) in a one-slot ring, then the page's       then reuses the slot
             rebuild and a spill of another page
review4      a spilled line written again raw, or an overflow line        every line of the page reads back its newest
             moved back, 2 cycles before to 2 cycles after the            data from the rebuilt layout
             ``INVAL_PAGE_HI`` write that starts the page's rebuild
review4      16 spill rows, then 56 lines that must spill, which fill     the hold completes with no line accepted, and
             the buffer; software rebuilds the pages one by one           the channel moves again until every line is
                                                                          placed
review4      a page held with four of its lines waiting, and 1,000 hits   0.95 evictions a cycle or more while the page is
             of other pages offered one a cycle                           held, since held lines are not retried
review4      16 spill rows, eight pages cached with slot class 5, and a   the waiting line's spill write is accepted
             raw line of a seventeenth page with every overflow entry     within 200 cycles of the ``PAGE_RELEASE`` write,
             taken waiting for a row; ``dw_ready`` low for 78 cycles and  while the hits go on (21 cycles in ``review5``
             then a hit in every cycle, and 300 cycles later software     on the RTL of c8cf1ed)
             rebuilds the page of the first ring slot
review4      three pages cached, the first invalidated and held and a     both writes end with ERROR within 200 ``hclk``
             second invalidate pair written, then ``INVAL_PAGE_LO`` and   cycles and change nothing, the second invalidate
             ``INVAL_PAGE_HI`` written with the third page                goes ahead at the first release, the third pair
                                                                          written after the second release is taken, and
                                                                          each page is fetched again once
review4      eight pages cached with slot class 5 and a ninth held with   each held line's ``dw_`` write is accepted
             two lines written under the hold; ``dw_ready`` low for 78    within 300 cycles of the ``PAGE_RELEASE`` write,
             cycles and then a hit in every cycle, and 300 cycles later   while the hits go on (60 to 100 cycles over
             ``PAGE_RELEASE``                                             seeds 1 to 5 on the RTL of 5f2f4bd)
review4      a first page invalidated and released while its data write   the third pair is refused whole (both writes end
             waits for ``dw_ready``, a second pair taken, then a third    with ERROR) or taken whole, the second page is
             pair whose second page shares page bits 33:32 with the       held once and not again after its release, the
             second, with ``dw_ready`` rising 0 to 13 cycles after the    third pair written again is taken, and each
             third pair's ``INVAL_PAGE_LO``                               page is fetched again once
review4      40 lines of eight cached pages held by ``dw_ready``, then    at most 2 of the high cycles after the first 8
             ``dw_ready`` low at random but never two cycles running      carry no write (none in ``review5`` on the RTL
             until eight lines are left, in four trials                   of 5f2f4bd, 30 or 31 writes a trial)
review4      two pages of one set miss, the first page's record is due    each page is fetched once, and every page of the
             40 cycles after its request, and a line of the second page   set hits afterwards, since with an invalid way
             is accepted 4 cycles before to 11 cycles after that, which   left the victim is always invalid (the second
             moves the second lookup across the first fill write; in      lookup is in E4, E3 and E2 at the fill write
             half of the 32 trials two pages of the set are cached        when its line is accepted 1, 2 and 3 cycles
             first, so that both fills write the other tag word           after the record is due)
===========  ===========================================================  ================================================

Software in the testbench rebuilds a page as the interface's Software
section gives it: the invalidate, a wait for ``invalidate_busy`` low, the
rebuild and ``PAGE_RELEASE``, with traffic to the page going on (the random
runs do this for every page with spill rows). Once ``invalidate_busy`` is
low, the scoreboard takes back the placement of every write of the page
that has not reached memory, since the block holds it, and places those
writes again, in acceptance order, against the rebuilt record at the
release. It checks no probe answer of a held line other than a raw forward
of a held version.

With these cases, ``signoff run --only lock,design,bench,coverage,mutants``
on 705a109 (RTL of 5f2f4bd) passes every run and reaches 99.5% of the RTL
lines and 99.2% of its branches. The draw follows the RTL, so it changed
with 5f2f4bd. The benches catch 27 of the 30 mutants drawn over all
modules (26 by the main testbench alone) and all 20 in control logic, one
of which the check proved to change no output. Control mutant 103
(``dw_ready_qq`` held in reset, so that a drain read is held back after a
single cycle of ``dw_ready`` low) survived the bench of ff94f79 and is
caught by the single-low case of ``review4``. A copy of the RTL whose
forwarding of a tag-word write into the words that lookups carry writes the
word of the other tag macro passes the other eleven runs and fails
``review4`` in its fill-beside-lookup case: with the second page's line
accepted 2 or 3 cycles after the first record is due, the second fill takes
the first page's way, and with two pages cached, from 1 cycle on, it drops
both cached pages and the scoreboard sees a ``dw_`` write that it does not
expect. In the draw on 66de1cb,
mutant 25 (the held flag of a line that enters during a page hold stuck at
0) let held lines be retried while the page was held, which halved the rate
of other pages' evictions, and the held-lines case of ``review4`` was added
for it, and mutant 20 needed more than 16,384 spills, which the run
``ring`` makes in about 140,000 cycles. Mutants 2, 17 and 27 survive in
both draws, and 110 survived in the draw on 66de1cb. No stimulus at the
ports can catch 17, 27 and 110, because they change nothing that the
specification lets the ports show, and 2 needs a model of the victim LFSR
that the testbench does not have:

======  ======================================  ===================================================
number  change                                  reason
======  ======================================  ===================================================
17      clock pin of the stored-form gate of    The entry's class and location load half a cycle
        buffer entry 11 inverted                early, in the cycle that the entry spends in E4.
                                                In that cycle the entry is in the pipe state, whose
                                                stored form and location are not known yet
                                                (In-flight buffer). The drain and replays take only
                                                ready and waiting entries, and a probe that finds
                                                the entry waits until the buffer write (Probes).
                                                From the next cycle on both versions hold the same
                                                values.
27      bit 1 of the active entry's number      The compare holds the hand-over to the closing slot
        stuck at 0 in the compare that keeps    in a cycle in which a line of the active entry goes
        the active miss entry open              back to waiting at E4. By the order rules of Misses
                                                and replays this never happens after the fill
                                                write. New lines of the page wait at E0, the
                                                entry's lines replay in acceptance order, and
                                                younger replay reads are dropped while an older one
                                                waits for its slot, so no replay finds an older
                                                write of its line still waiting. Otherwise the
                                                mutant compares with another entry's number and
                                                holds the hand-over for a cycle or two while a line
                                                of that entry waits at E4. That moves later replays
                                                in time but changes no answer, write or order at
                                                the ports, and the specification gives the
                                                hand-over no cycle count.
110     entry 1 of the miss queue never         The active entry is named by its own register, so
        enters the active state                 entry 1 still replays when it is chosen. Its state
                                                stays filled, so it can be chosen again at its own
                                                hand-over, passes through the closing slot a
                                                second time and closes a few cycles later. The
                                                replays, fill writes and answers are the same, and
                                                only the time at which the entry closes moves.
2       bit 1 of the victim LFSR stuck at 0     When some way of the set is held, the fill takes
        in the rotation of the free ways        another way that is not held than the LFSR would
                                                choose. Both are ways that the specification
                                                allows, and telling them apart needs the LFSR's
                                                state in the fill's cycle, which the testbench
                                                does not model. Listed as a weakness of the
                                                testbench.
======  ======================================  ===================================================
