Lira-IMC interface
==================

Ports
-----

Every south-edge bus is listed west to east, each field LSB first. A
valid/ready transfer happens on a ``clk`` edge where both are high. A valid
stays high, with its fields stable, until the transfer.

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
pr_rsp_class[2:0]      out    class of the stored form (forward and location)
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
level on ``hclk``. Only 32-bit accesses are supported; others and accesses to
unmapped addresses get an ERROR response. Bursts are taken as single accesses.
Test ports: ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
``scan_out[15:0]``. Clocks and resets: ``clk``, ``rst_n``, ``hclk``,
``hresetn``.

Registers
---------

Offsets are from the block's base, taken from ``ahb_haddr[7:0]``. Every
register is in the core domain. An access takes several ``hclk`` cycles of
wait states.

======  ================  ====  =====  ===========================================
offset  name              type  reset  fields
======  ================  ====  =====  ===========================================
0x00    CTRL              RW    0      0 ``enable`` (``ev_`` accepts lines), 1
                                       ``irq_enable``
0x04    STATUS            RO    --     0 ``init_done``, 1 ``spill_full``, 2
                                       ``invalidate_busy``, 3 ``mbist_busy``,
                                       12:8 spill rows used, 22:16 buffer entries
                                       used
0x08    EVICT_COUNT       RO    0      lines accepted
0x0C    PROBE_COUNT       RO    0      probes accepted
0x10    MISS_COUNT        RO    0      metadata lookups that missed
0x14    MOVE_COUNT        RO    0      lines moved to or from overflow
0x18    SPILL_COUNT       RO    0      lines spilled
0x20    SPILL_BASE_LO     RW    0      ring base location bits 31:0 (3 LSBs
                                       ignored, 64-byte aligned)
0x24    SPILL_BASE_HI     RW    0      4:0 ring base location bits 36:32
0x28    SPILL_SIZE        RW    0      15:0 ring size in 64-byte slots
0x2C    SPILL_RPTR        RW    0      16:0 read pointer, written by software
0x30    SPILL_WPTR        RO    0      16:0 write pointer
0x34    SPILL_ROW         RW    0      3:0 row shown in the next three registers
0x38    SPILL_ROW_ADDR_LO RO    --     line address bits 31:0 of the row
0x3C    SPILL_ROW_ADDR_HI RO    --     7:0 line address bits 39:32, 31 row valid
0x40    SPILL_ROW_LOC     RO    --     spill location bits 36:5 (64-byte units)
0x44    INVAL_PAGE_LO     RW    0      page bits 31:0
0x48    INVAL_PAGE_HI     WO    --     1:0 page bits 33:32; a write issues the
                                       page invalidate
0x50    MBIST_CTRL        RW    0      2:0 groups to test (G0, G1, G2); a write
                                       with bit 8 set starts the test
0x54    MBIST_STATUS      RO    0      0 busy, 1 done, 6:4 fail per group
0x58    MBIST_FAIL        RO    0      17:0 fail per SRAM: 7:0 records, 9:8 tags,
                                       17:10 buffer
======  ================  ====  =====  ===========================================
