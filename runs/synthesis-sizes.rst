Synthesis sizes and register fanout
===================================

We measured the synthesized netlist of route 8 (RTL of b38f8d1, flow of
36d5a98), ``build/flow/results/asap7/lira_imc/base/1_2_yosys.v``, with
``flow/scripts/netlist_stats.py``. The script walks the netlist's hierarchy
from ``lira_imc`` and counts the standard cells, flops, latches, clock gates
and SRAMs under each top-level instance. It also sums the standard-cell area
from the flow's synthesis Liberty files (SS, LVT and SLVT) and lists every
register whose output reaches more than 64 load pins, counted directly and
through chains of buffers and inverters. The netlist is the one synthesis
wrote, before scan, placement and repair. This command was the only one
run for the record::

    lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    python3 flow/scripts/netlist_stats.py \
        build/flow/results/asap7/lira_imc/base/1_2_yosys.v --top lira_imc \
        $(for file in $lib/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_2*.lib* \
                      $lib/fake{ram_256x128,ram_256x64,regfile_64x64}.lib; do echo --liberty $file; done) \
        --groups 48 --register 'u_buffer_ctrl/rd_replay$' --register 'u_rst_sync/stage2$'

It took 32 seconds and 0.5 GB. Its totals agree with the synthesis report
(``synth_stat.txt``: 110,001 cells with the 18 SRAMs, 29,971.0 um2 with
14,218.0 um2 of SRAM).

Sizes against the plan
----------------------

The plan estimated about 50,000 cells, or about 7,460 um2 of standard cells
at 0.15 um2 a cell, with no split by unit and no flop count. The netlist has
109,983 standard cells, of which 22,862 are flops, and 15,753.0 um2 of
standard-cell area. The average cell (0.143 um2) is as the plan assumed, so
the area is over the estimate only because the count is. The eight buffer,
eight record and two tag wrappers are summed in one row each, and the four
reset and handshake synchronizers in another.

=====================  =======  ======  =====  ==========  =======
unit                   cells    flops   ICGs   area (um2)  share
=====================  =======  ======  =====  ==========  =======
``u_buffer_ctrl``      31,710   6,799   96     4,791.2     28.8%
``u_compressor``       16,399   3,479   3      2,299.0     14.9%
``u_miss_queue``       14,863   3,988   24     2,350.1     13.5%
``u_meta_pipe``        12,115   1,604   0      1,524.3     11.0%
``u_write_out``        9,491    2,964   9      1,520.3     8.6%
``u_spill``            6,935    1,344   16     1,109.1     6.3%
``u_ingress``          5,291    1,161   2      662.5       4.8%
``u_probe``            4,359    1,055   1      578.8       4.0%
``u_rec_*`` collars    2,456    0       0      236.5       2.2%
``u_mbist``            2,253    60      0      223.6       2.0%
``u_core_regs``        1,993    319     0      252.3       1.8%
``u_buf_*`` collars    1,392    0       0      123.8       1.3%
``u_regs``             333      80      0      43.4        0.3%
``u_tag_*`` collars    330      0       0      31.3        0.3%
synchronizers          24       8       0      3.7         --
top-level gates        39       1       0      3.1         --
total                  109,983  22,862  151     15,753.0
plan's estimate        50,000   --      --     7,460
=====================  =======  ======  =====  ==========  =======

There are no latches at synthesis. The lockup latches come with the scan
stitch after placement.

The count is about 2.2 times the estimate, and most of the excess is
storage that the architecture asks for, multiplied by the depths it chose.
The widths are fixed by the 512-bit line, the 256-bit record, the 40-bit
line address and the 37-bit location. The register groups that the script
prints (``--groups 48``), read against the RTL:

=================  ======  ============================================================
unit               flops   what they hold
=================  ======  ============================================================
``u_buffer_ctrl``  4,944   48 entries of 103 bits: the 40-bit line address, which the
                           probe and the eviction side both search every cycle, the
                           37-bit location for the drain and the location answers,
                           the link to the older entry of the line, class, miss id,
                           barrier sequence, state and seven flags
\                  1,128   the age matrix, one bit per pair of entries (48 x 47 / 2),
                           which orders the drain, replays and retries by acceptance
\                  576     twelve one-hot vectors of 48 (candidates, selection, read
                           stage, search results, allocation) for the registered
                           three-step read-port selection
``u_miss_queue``   3,208   8 entries, each with the page's 256-bit record from its
                           fill, kept until the entry's turn to replay because fills
                           come back in any order, the set's two 54-bit tag words
                           (the tag macros have no write mask), page and state
\                  688     the active entry's record, tags and page (398) and the
                           fill port register (290)
``u_compressor``   1,536   the line at E1, E2 and E3, carried beside the metadata pipe
\                  1,024   the raw line and the slot form at E4, both registered
                           because the placement decision arrives only at the end of E3
\                  818     stage 1 deltas (480), the stage 2 header (275) and the
                           inverted copy of word 0 that halves its load (63)
``u_write_out``    2,362   the write-through queue, 7 ring slots of record, page and
                           entry (2,072) and its output register (290)
\                  552     the DRAM write register: data, location and class
``u_meta_pipe``    1,092   the record and the set's tag words from E2 to E4, for the
                           read-modify-write with same-page forwarding
``u_spill``        1,200   16 rows of line address, spill location and valid
``u_ingress``      1,104   the two-entry input queue, line and address
``u_probe``        985     the response data register at the port (512), the three
                           request slots, three 48-bit match vectors and the
                           locations of the answer pipeline
=================  ======  ============================================================

These groups account for 21,217 of the 22,862 flops. The logic grows with
them, and over the block there are 3.8 other cells for each flop. The
buffer's 96 address comparators (two searches over 48 entries), the
oldest-first picks over the age matrix and the entry state machines make
the buffer control 31,710 cells, more than half of the plan's whole
estimate.

Buffer depth is the one size that could take a large part of this away. The
run record "Buffer depth and size" gives the reason it stayed at 48: depth
32 reached 0.71 evictions per cycle in the core's unit-level workload
against the goal of 0.8, so the sustained-throughput goal binds before the
cell estimate. The figures here do not change that reasoning. That record's
first synthesis had 108,822 cells with the SRAMs and 22,416 flops; route 8's
RTL has 110,001 and 22,862 after the changes made up to b38f8d1. Its unit
figures were not measured again, so the growth is not split by change.

Register fanout before repair
-----------------------------

144 registers reach more than 64 loads. All of them are wide selects or
compare operands:

=================  ======================================  =====  ============  ==============================
unit               registers                               count  loads         drives
=================  ======================================  =====  ============  ==============================
``u_mbist``        ``op_group[0..2]``, ``op_even``,        7      208 to 2,210  the collar selects and the
                   ``op_odd``, ``cmp_even``, ``cmp_odd``                        write and compare patterns of
                                                                                every SRAM input
``u_ingress``      ``u_queue/head``, ``inv_state[0..1]``   3      74 to 1,179   the input queue's head select
                                                                                (552 bits) and the E0 address
                                                                                select
``u_write_out``    ``ring_head[0..2]``                     3      395 to 829    the write-through ring's read
                                                                                select
``u_meta_pipe``    ``e4_write_req``, ``e4_dec[1]``,        12     67 to 665     the E0 source select, the E4
                   ``e4_dec[6]``, ``e2_addr[0..5]``,                            raw or slot form select, the
                   ``e4_way[1]``, ``e3_spill_hit``,                             line index of the prefix sum,
                   ``e3_s[0]``                                                  the record write's way
``u_probe``        ``c_read``, ``slot_valid[2]``,          43     67 to 513     the response data gate, the
                   ``a_valid``, 40 bits of ``slot0``                            search address into 48 entry
                                                                                and 16 spill compares
``u_compressor``   10 bits of ``e1_line``, 14 of           24     66 to 122     bits of word 0 into the
                   ``e1_base_inverted``                                         stage 1 subtractors
``u_buffer_ctrl``  ``sel_bits[0..47]``                     48     96 to 115     the selected entry's address,
                                                                                location and link into the
                                                                                read stage
``u_miss_queue``   ``active_id[0..2]``,                    4      65 to 73      the active entry's selects
                   ``entry[0].attach_q``
=================  ======================================  =====  ============  ==============================

``u_buffer_ctrl/rd_replay``, the start of route 8's sign-off setup path, is
not in the list. Its own net reaches 56 loads (7 direct, 53 behind buffers
and inverters). The 512-bit select that it drives into ``u_compressor/e1_line``
sits one gate later, at the top-level AND2 ``_25_`` (``rd_replay &
~replay_refuse``, the ingress ``replay_valid``). That gate reaches 1,120
loads, all of them in the E0 line, address and entry selects of
``u_ingress``. In the
placed design this is the AND2 and the chain of four placement buffers on
the failing path. A list of registers alone therefore misses that net, so
the script's ``--register`` option follows a named register one gate
further. The core reset is the same kind of net: the synchronizer's last
stage reaches 2 loads, and the NOR after it (``~rst_n_sync & ~test_mode``)
reaches 1,100.

Replay select after the change
------------------------------

The fix is a copy of the replay select for every 32-bit slice of the line,
each ANDed with ``~replay_refuse`` at the top and driving only its slice's
E0 selects (``replay_copy`` in ``rtl/imc_buffer_ctrl.v``, first written as a
patch against the RTL of b38f8d1).
Synthesis merges equal registers, so the copies carry a keep attribute. We
synthesized the patched RTL in a scratch tree with the flow's own settings
(``make synth``) and ran the same script on it::

    u_buffer_ctrl/replay_copy[0].select              QN   u_buffer_ctrl          1          61      61
      then _58_ (AND2x2_ASAP7_75t_L): 5 direct, 95 via buffers, 96 in all
    total                  110821   22877       0   151     18    15825.3

Synthesis merged ``rd_replay`` itself into the first copy, which therefore
also drives the address and entry selects (96 loads through its AND2). Each
other copy drives its own AND2 and that slice's 64 select pins. The largest
load behind the replay select falls from 1,120 to 96, for 15 more flops and
838 more cells. The patched RTL passed ``signoff run --only
design,bench,coverage,mutants`` (14, 15, 3 and 2 items). It was applied to
the tree with route 9's full build, since sign-off's rtl and equivalence
checks compare the RTL with the routed netlist, and the test command
passed on it again (lock, design, bench, coverage and mutants, 6.3 minutes
on four jobs). The other
registers of the table above were not timed for this record, so it does
not say which of them lie within 100 ps of the limit.

Checks and what was not run
---------------------------

The script was seen to fail on bad input. A copy of the netlist cut after
400,000 of its 717,412 lines, a copy with one cell line replaced by an
unreadable one, a missing netlist and a missing Liberty file each end with
exit code 1::

    netlist_stats: error: /tmp/nls_truncated.v: expected .: unexpected end of file (truncated netlist?)
    netlist_stats: error: /tmp/nls_badline.v:300000: cannot parse: DFFHQNx1_ASAP7_75t_L @bad (
    netlist_stats: error: cannot read netlist /tmp/no_such.v: [Errno 2] No such file or directory: '/tmp/no_such.v'
    netlist_stats: error: cannot read Liberty file /tmp/none.lib.gz: [Errno 2] No such file or directory: '/tmp/none.lib.gz'

The script did not run on the placed, routed or final netlists, so the
fanout figures do not include the placement buffers, and no flow stage or
sign-off check was run for this record. Areas are the SS Liberty areas of
the cells that synthesis chose, without the SRAMs.

Script output
-------------

The block below is the output of ``flow/scripts/netlist_stats.py`` for the
command above::

    netlist build/flow/results/asap7/lira_imc/base/1_2_yosys.v, top lira_imc

    unit                    cells   flops latches  ICGs macros   area um2
    u_buf_0                   174       0       0     0      1       15.5
    u_buf_1                   174       0       0     0      1       15.5
    u_buf_2                   174       0       0     0      1       15.5
    u_buf_3                   174       0       0     0      1       15.5
    u_buf_4                   174       0       0     0      1       15.5
    u_buf_5                   174       0       0     0      1       15.5
    u_buf_6                   174       0       0     0      1       15.5
    u_buf_7                   174       0       0     0      1       15.5
    u_buffer_ctrl           31710    6799       0    96      0     4791.2
    u_compressor            16399    3479       0     3      0     2299.0
    u_core_regs              1993     319       0     0      0      252.3
    u_core_rst_seen             6       2       0     0      0        1.0
    u_fabric_rst_seen           6       2       0     0      0        1.0
    u_hrst_sync                 6       2       0     0      0        0.9
    u_ingress                5291    1161       0     2      0      662.5
    u_mbist                  2253      60       0     0      0      223.6
    u_meta_pipe             12115    1604       0     0      0     1524.3
    u_miss_queue            14863    3988       0    24      0     2350.1
    u_probe                  4359    1055       0     1      0      578.8
    u_rec_0                   307       0       0     0      1       29.6
    u_rec_1                   307       0       0     0      1       29.6
    u_rec_2                   307       0       0     0      1       29.6
    u_rec_3                   307       0       0     0      1       29.6
    u_rec_4                   307       0       0     0      1       29.6
    u_rec_5                   307       0       0     0      1       29.6
    u_rec_6                   307       0       0     0      1       29.6
    u_rec_7                   307       0       0     0      1       29.6
    u_regs                    333      80       0     0      0       43.4
    u_rst_sync                  6       2       0     0      0        0.9
    u_spill                  6935    1344       0    16      0     1109.1
    u_tag_0                   165       0       0     0      1       15.7
    u_tag_1                   165       0       0     0      1       15.7
    u_write_out              9491    2964       0     9      0     1520.3
    top                        39       1       0     0      0        3.1
    total                  109983   22862       0   151     18    15753.0

    register groups of at least 48 flops (indices folded)
       1920  u_buffer_ctrl/entry[*].addr[*]
       1776  u_buffer_ctrl/entry[*].loc[*]
       1128  u_buffer_ctrl/age_row[*].age_bit[*].earlier
        288  u_buffer_ctrl/entry[*].pred[*]
        192  u_buffer_ctrl/entry[*].barrier_seq[*]
        144  u_buffer_ctrl/entry[*].class_code[*]
        144  u_buffer_ctrl/entry[*].miss_id[*]
        144  u_buffer_ctrl/entry[*].state[*]
         48  u_buffer_ctrl/alloc_hot[*]
         48  u_buffer_ctrl/attach_match_q[*]
         48  u_buffer_ctrl/cand_drain[*]
         48  u_buffer_ctrl/cand_replay[*]
         48  u_buffer_ctrl/cand_retry[*]
         48  u_buffer_ctrl/e4_bit[*]
         48  u_buffer_ctrl/entry[*].attached_q
         48  u_buffer_ctrl/entry[*].barrier_q
         48  u_buffer_ctrl/entry[*].pred_ok
         48  u_buffer_ctrl/entry[*].retry_entry_q
         48  u_buffer_ctrl/entry[*].retry_spill_q
         48  u_buffer_ctrl/entry[*].tail_q
         48  u_buffer_ctrl/entry[*].wt_pending
         48  u_buffer_ctrl/evict_line_q[*]
         48  u_buffer_ctrl/pipe_seen[*]
         48  u_buffer_ctrl/rd_bits[*]
         48  u_buffer_ctrl/sel_bits[*]
         48  u_buffer_ctrl/unloaded[*]
         48  u_buffer_ctrl/zero_pick[*]
        512  u_compressor/e1_line[*]
        512  u_compressor/e2_line[*]
        512  u_compressor/e3_line[*]
        512  u_compressor/e4_raw_data[*]
        512  u_compressor/e4_slot_data[*]
        275  u_compressor/e3_header_own[*]
        128  u_compressor/e2_delta2_odd[*]
        128  u_compressor/e2_delta4_odd[*]
        112  u_compressor/e2_delta8_high[*]
        112  u_compressor/e2_delta8_low[*]
         63  u_compressor/e1_base_inverted[*]
        552  u_ingress/u_queue/slot0[*]
        552  u_ingress/u_queue/slot1[*]
        256  u_meta_pipe/e2_record[*]
        256  u_meta_pipe/e3_record[*]
        256  u_meta_pipe/e4_record[*]
        108  u_meta_pipe/e2_tags[*]
        108  u_meta_pipe/e3_tags[*]
        108  u_meta_pipe/e4_tags[*]
         56  u_meta_pipe/e3_group_masked[*]
         56  u_meta_pipe/e3_group_total[*]
       2048  u_miss_queue/entry[*].record[*]
        864  u_miss_queue/entry[*].tags[*]
        272  u_miss_queue/entry[*].page[*]
        256  u_miss_queue/active_record[*]
        256  u_miss_queue/fill_record_q[*]
        108  u_miss_queue/active_tags[*]
        512  u_probe/pr_rsp_data[*]
         48  u_probe/a_bits[*]
         48  u_probe/b_bits[*]
         48  u_probe/n_bits[*]
         48  u_probe/slot0[*]
         48  u_probe/slot1[*]
         48  u_probe/slot2[*]
        640  u_spill/row[*].line[*]
        544  u_spill/row[*].loc[*]
       1792  u_write_out/wt_slot[*].record[*]
        512  u_write_out/dw_data[*]
        256  u_write_out/out_record[*]
        238  u_write_out/wt_slot[*].page[*]

    registers driving more than 64 loads: 144
    register                                         pin  unit              direct via buffers   total
    u_mbist/op_group[0]                              QN   u_mbist                3        2208    2210
    u_mbist/op_group[2]                              QN   u_mbist                3        1248    1250
    u_ingress/u_queue/head                           QN   u_ingress              2        1179    1179
    u_mbist/op_even                                  QN   u_mbist                1         833     833
    u_mbist/op_odd                                   QN   u_mbist                1         833     833
    u_write_out/ring_head[1]                         QN   u_write_out            1         829     829
    u_meta_pipe/e4_write_req                         QN   u_meta_pipe            1         665     665
    u_meta_pipe/e4_dec[1]                            QN   u_meta_pipe            1         514     514
    u_meta_pipe/e4_dec[6]                            QN   u_meta_pipe            1         514     514
    u_probe/c_read                                   QN   u_probe                2         512     513
    u_write_out/ring_head[0]                         QN   u_write_out            1         473     473
    u_write_out/ring_head[2]                         QN   u_write_out            1         395     395
    u_mbist/op_group[1]                              QN   u_mbist                3         296     298
    u_meta_pipe/e2_addr[0]                           QN   u_meta_pipe            4         209     212
    u_mbist/cmp_even                                 QN   u_mbist                1         208     208
    u_mbist/cmp_odd                                  QN   u_mbist                2         207     208
    u_meta_pipe/e2_addr[3]                           QN   u_meta_pipe            7         127     132
    u_compressor/e1_line[11]                         QN   u_compressor           3         121     122
    u_compressor/e1_line[8]                          QN   u_compressor           5         119     122
    u_compressor/e1_line[14]                         QN   u_compressor           1         121     121
    u_meta_pipe/e2_addr[1]                           QN   u_meta_pipe            6         117     121
    u_compressor/e1_line[12]                         QN   u_compressor           6         116     120
    u_meta_pipe/e4_way[1]                            QN   u_meta_pipe            5         116     118
    u_compressor/e1_line[10]                         QN   u_compressor           1         116     116
    u_buffer_ctrl/sel_bits[29]                       QN   u_buffer_ctrl          7         109     115
    u_buffer_ctrl/sel_bits[44]                       QN   u_buffer_ctrl          7         109     115
    u_buffer_ctrl/sel_bits[17]                       QN   u_buffer_ctrl          5         109     113
    u_buffer_ctrl/sel_bits[26]                       QN   u_buffer_ctrl          5         109     113
    u_buffer_ctrl/sel_bits[37]                       QN   u_buffer_ctrl          5         109     113
    u_buffer_ctrl/sel_bits[42]                       QN   u_buffer_ctrl          5         109     113
    u_buffer_ctrl/sel_bits[45]                       QN   u_buffer_ctrl          5         109     113
    u_buffer_ctrl/sel_bits[36]                       QN   u_buffer_ctrl          2         109     110
    u_buffer_ctrl/sel_bits[23]                       QN   u_buffer_ctrl          1         109     109
    u_buffer_ctrl/sel_bits[27]                       QN   u_buffer_ctrl          1         109     109
    u_buffer_ctrl/sel_bits[33]                       QN   u_buffer_ctrl          1         108     108
    u_buffer_ctrl/sel_bits[10]                       QN   u_buffer_ctrl          1         107     107
    u_buffer_ctrl/sel_bits[32]                       QN   u_buffer_ctrl          1         107     107
    u_buffer_ctrl/sel_bits[39]                       QN   u_buffer_ctrl          1         107     107
    u_buffer_ctrl/sel_bits[43]                       QN   u_buffer_ctrl          8         100     107
    u_compressor/e1_line[9]                          QN   u_compressor           2         106     107
    u_buffer_ctrl/sel_bits[14]                       QN   u_buffer_ctrl          1         106     106
    u_buffer_ctrl/sel_bits[25]                       QN   u_buffer_ctrl          7         100     106
    u_buffer_ctrl/sel_bits[38]                       QN   u_buffer_ctrl          7         100     106
    u_buffer_ctrl/sel_bits[12]                       QN   u_buffer_ctrl          6         100     105
    u_buffer_ctrl/sel_bits[16]                       QN   u_buffer_ctrl          6         100     105
    u_buffer_ctrl/sel_bits[22]                       QN   u_buffer_ctrl          6         100     105
    u_buffer_ctrl/sel_bits[13]                       QN   u_buffer_ctrl          5         100     104
    u_buffer_ctrl/sel_bits[2]                        QN   u_buffer_ctrl          5         100     104
    u_buffer_ctrl/sel_bits[6]                        QN   u_buffer_ctrl          5         100     104
    u_buffer_ctrl/sel_bits[8]                        QN   u_buffer_ctrl          5         100     104
    u_probe/slot_valid[2]                            QN   u_probe                1         104     104
    u_buffer_ctrl/sel_bits[15]                       QN   u_buffer_ctrl          4         100     103
    u_buffer_ctrl/sel_bits[41]                       QN   u_buffer_ctrl          4         100     103
    u_buffer_ctrl/sel_bits[9]                        QN   u_buffer_ctrl          4         100     103
    u_buffer_ctrl/sel_bits[0]                        QN   u_buffer_ctrl          3         100     102
    u_buffer_ctrl/sel_bits[18]                       QN   u_buffer_ctrl          3         100     102
    u_compressor/e1_base_inverted[7]                 QN   u_compressor           3         101     102
    u_meta_pipe/e2_addr[5]                           QN   u_meta_pipe            5          98     102
    u_buffer_ctrl/sel_bits[28]                       QN   u_buffer_ctrl          2         100     101
    u_buffer_ctrl/sel_bits[31]                       QN   u_buffer_ctrl          2         100     101
    u_buffer_ctrl/sel_bits[34]                       QN   u_buffer_ctrl          2         100     101
    u_buffer_ctrl/sel_bits[21]                       QN   u_buffer_ctrl          1         100     100
    u_buffer_ctrl/sel_bits[11]                       QN   u_buffer_ctrl          1          99      99
    u_buffer_ctrl/sel_bits[19]                       QN   u_buffer_ctrl          1          99      99
    u_buffer_ctrl/sel_bits[30]                       QN   u_buffer_ctrl          1          99      99
    u_buffer_ctrl/sel_bits[40]                       QN   u_buffer_ctrl          1          99      99
    u_buffer_ctrl/sel_bits[7]                        QN   u_buffer_ctrl          1          99      99
    u_probe/a_valid                                  QN   u_probe                1          99      99
    u_buffer_ctrl/sel_bits[1]                        QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[20]                       QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[3]                        QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[46]                       QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[47]                       QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[4]                        QN   u_buffer_ctrl          1          98      98
    u_buffer_ctrl/sel_bits[5]                        QN   u_buffer_ctrl          1          98      98
    u_compressor/e1_base_inverted[9]                 QN   u_compressor           8          92      98
    u_compressor/e1_line[13]                         QN   u_compressor           1          98      98
    u_buffer_ctrl/sel_bits[24]                       QN   u_buffer_ctrl          6          91      96
    u_buffer_ctrl/sel_bits[35]                       QN   u_buffer_ctrl          6          91      96
    u_compressor/e1_base_inverted[11]                QN   u_compressor           7          87      92
    u_compressor/e1_base_inverted[8]                 QN   u_compressor           7          85      91
    u_compressor/e1_base_inverted[0]                 QN   u_compressor           5          84      86
    u_compressor/e1_base_inverted[10]                QN   u_compressor           1          83      83
    u_compressor/e1_base_inverted[13]                QN   u_compressor           1          83      83
    u_compressor/e1_base_inverted[14]                QN   u_compressor           3          78      80
    u_compressor/e1_base_inverted[12]                QN   u_compressor           1          76      76
    u_meta_pipe/e3_spill_hit                         QN   u_meta_pipe            4          75      76
    u_ingress/inv_state[1]                           QN   u_ingress              3          74      75
    u_compressor/e1_base_inverted[2]                 QN   u_compressor           2          74      74
    u_ingress/inv_state[0]                           QN   u_ingress              1          74      74
    u_compressor/e1_base_inverted[6]                 QN   u_compressor           1          73      73
    u_miss_queue/entry[0].attach_q                   QN   u_miss_queue           1          73      73
    u_compressor/e1_base_inverted[5]                 QN   u_compressor           8          64      71
    u_meta_pipe/e2_addr[2]                           QN   u_meta_pipe            1          71      71
    u_meta_pipe/e2_addr[4]                           QN   u_meta_pipe            1          71      71
    u_compressor/e1_line[7]                          QN   u_compressor           6          65      69
    u_probe/slot0[18]                                QN   u_probe                3          67      69
    u_probe/slot0[24]                                QN   u_probe                3          67      69
    u_probe/slot0[26]                                QN   u_probe                3          67      69
    u_compressor/e1_line[15]                         QN   u_compressor           1          68      68
    u_probe/slot0[11]                                QN   u_probe                3          66      68
    u_probe/slot0[13]                                QN   u_probe                3          66      68
    u_probe/slot0[15]                                QN   u_probe                3          66      68
    u_probe/slot0[16]                                QN   u_probe                4          65      68
    u_probe/slot0[19]                                QN   u_probe                3          66      68
    u_probe/slot0[1]                                 QN   u_probe                3          66      68
    u_probe/slot0[20]                                QN   u_probe                3          66      68
    u_probe/slot0[23]                                QN   u_probe                3          66      68
    u_probe/slot0[25]                                QN   u_probe                3          66      68
    u_probe/slot0[27]                                QN   u_probe                3          66      68
    u_probe/slot0[2]                                 QN   u_probe                3          66      68
    u_probe/slot0[30]                                QN   u_probe                3          66      68
    u_probe/slot0[32]                                QN   u_probe                3          66      68
    u_probe/slot0[34]                                QN   u_probe                3          66      68
    u_probe/slot0[36]                                QN   u_probe                3          66      68
    u_probe/slot0[37]                                QN   u_probe                3          66      68
    u_probe/slot0[38]                                QN   u_probe                3          66      68
    u_probe/slot0[39]                                QN   u_probe                3          66      68
    u_probe/slot0[4]                                 QN   u_probe                3          66      68
    u_probe/slot0[5]                                 QN   u_probe                3          66      68
    u_probe/slot0[6]                                 QN   u_probe                3          66      68
    u_probe/slot0[9]                                 QN   u_probe                3          66      68
    u_compressor/e1_base_inverted[4]                 QN   u_compressor           4          65      67
    u_meta_pipe/e3_s[0]                              QN   u_meta_pipe            2          66      67
    u_probe/slot0[0]                                 QN   u_probe                3          65      67
    u_probe/slot0[10]                                QN   u_probe                3          65      67
    u_probe/slot0[12]                                QN   u_probe                3          65      67
    u_probe/slot0[14]                                QN   u_probe                3          65      67
    u_probe/slot0[17]                                QN   u_probe                3          65      67
    u_probe/slot0[21]                                QN   u_probe                3          65      67
    u_probe/slot0[22]                                QN   u_probe                3          65      67
    u_probe/slot0[28]                                QN   u_probe                3          65      67
    u_probe/slot0[29]                                QN   u_probe                3          65      67
    u_probe/slot0[31]                                QN   u_probe                3          65      67
    u_probe/slot0[33]                                QN   u_probe                3          65      67
    u_probe/slot0[35]                                QN   u_probe                3          65      67
    u_probe/slot0[3]                                 QN   u_probe                3          65      67
    u_probe/slot0[7]                                 QN   u_probe                3          65      67
    u_probe/slot0[8]                                 QN   u_probe                3          65      67
    u_compressor/e1_base_inverted[3]                 QN   u_compressor           3          65      66
    u_compressor/e1_line[30]                         QN   u_compressor           3          65      66
    u_miss_queue/active_id[2]                        QN   u_miss_queue           3          64      66
    u_miss_queue/active_id[0]                        QN   u_miss_queue           2          64      65
    u_miss_queue/active_id[1]                        QN   u_miss_queue           1          65      65

    named registers
    register                                         pin  unit              direct via buffers   total
    u_buffer_ctrl/rd_replay                          QN   u_buffer_ctrl          7          53      56
      then _25_ (AND2x2_ASAP7_75t_L): 5 direct, 1119 via buffers, 1120 in all
    u_rst_sync/stage2                                QN   u_rst_sync             1           2       2
      then _29_ (NOR2x1_ASAP7_75t_L): 66 direct, 1052 via buffers, 1100 in all
