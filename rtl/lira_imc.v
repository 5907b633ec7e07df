// Lira-IMC write path: ports, reset synchronizers, units and the 18 SRAMs
module lira_imc #(
    parameter BUFFER_DEPTH = 48
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // eviction in
    input  wire         ev_valid,
    output wire         ev_ready,
    input  wire [39:0]  ev_addr,
    input  wire [511:0] ev_data,

    // read probe
    input  wire         pr_valid,
    output wire         pr_ready,
    input  wire [39:0]  pr_addr,
    input  wire [7:0]   pr_tag,
    output wire         pr_rsp_valid,
    output wire [7:0]   pr_rsp_tag,
    output wire [1:0]   pr_rsp_kind,
    output wire [2:0]   pr_rsp_class,
    output wire [36:0]  pr_rsp_loc,
    output wire [511:0] pr_rsp_data,

    // DRAM write out
    output wire         dw_valid,
    input  wire         dw_ready,
    output wire [36:0]  dw_loc,
    output wire [2:0]   dw_class,
    output wire [511:0] dw_data,

    // metadata fill
    output wire         mf_req_valid,
    input  wire         mf_req_ready,
    output wire [33:0]  mf_req_page,
    input  wire         mf_fill_valid,
    input  wire [33:0]  mf_fill_page,
    input  wire [255:0] mf_fill_record,
    output wire         mf_wb_valid,
    input  wire         mf_wb_ready,
    output wire [33:0]  mf_wb_page,
    output wire [255:0] mf_wb_record,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam [6:0] HOLD_LEVEL = BUFFER_DEPTH - 12;

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // Resets
    // Each reset is synchronized in its own domain and held off in test mode. The
    // other domain sees it through a second synchronizer that starts asserted.
    wire rst_n_sync;
    wire hresetn_sync;
    wire core_rst_q;
    wire fabric_rst_q;

    imc_sync u_rst_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    imc_sync u_hrst_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (hresetn),
        .q   (hresetn_sync)
    );

    wire rst = ~rst_n_sync & ~test_mode;
    wire hrst = ~hresetn_sync & ~test_mode;

    imc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_rst_seen (
        .clk (hclk),
        .rst (hrst),
        .d   (rst),
        .q   (core_rst_q)
    );

    imc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_fabric_rst_seen (
        .clk (clk),
        .rst (rst),
        .d   (hrst),
        .q   (fabric_rst_q)
    );

    wire core_rst_seen = core_rst_q & ~test_mode;
    wire fabric_rst_seen = fabric_rst_q & ~test_mode;

    // Register interface
    wire        acc_req;
    wire        acc_write;
    wire [7:2]  acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_ack;
    wire [31:0] acc_rdata;
    wire        acc_error;
    wire        core_irq;

    wire        ctrl_enable;
    wire        ctrl_irq_enable;
    wire [36:0] spill_base;
    wire [15:0] spill_size;
    wire [16:0] spill_rptr;
    wire        spill_size_write;
    wire [3:0]  spill_row_sel;
    wire        inval_valid;
    wire [33:0] inval_page;
    wire        mbist_start;
    wire [2:0]  mbist_groups;
    wire        mbist_busy;
    wire        mbist_done;
    wire [17:0] mbist_fail;

    // Status towards the registers
    wire        init_done;
    wire        spill_full;
    wire        inval_ready;
    wire        inval_busy;
    wire        page_held;
    wire        release_req;
    wire        hold_on;
    wire        hold_search;
    wire        hold_busy;
    wire        hold_release;
    wire        retry_block;
    wire [4:0]  spill_rows_used;
    wire [6:0]  buffer_used;
    wire [16:0] spill_wptr;
    wire [39:0] spill_row_addr;
    wire [36:0] spill_row_loc;
    wire        spill_row_valid;
    wire        core_idle;
    wire        count_evict;
    wire        count_probe;
    wire        count_miss;
    wire        count_move;
    wire        count_spill;

    // SRAM buses
    wire [7:0]    rec_ce;
    wire [7:0]    rec_we;
    wire [7:0]    rec_addr;
    wire [255:0]  rec_wdata;
    wire [1023:0] rec_rdata;
    wire [1:0]    tag_ce;
    wire [1:0]    tag_we;
    wire [7:0]    tag_addr;
    wire [63:0]   tag_wdata;
    wire [127:0]  tag_rdata;
    wire          buf_wen;
    wire [5:0]    buf_waddr;
    wire [511:0]  buf_wdata;
    wire          buf_ren;
    wire [5:0]    buf_raddr;
    wire [511:0]  buf_rdata;

    wire          meta_bist_en;
    wire          meta_bist_ce;
    wire          meta_bist_we;
    wire [7:0]    meta_bist_addr;
    wire [127:0]  meta_bist_wdata;
    wire          tag_bist_en;
    wire          tag_bist_ce;
    wire          tag_bist_we;
    wire [7:0]    tag_bist_addr;
    wire [63:0]   tag_bist_wdata;
    wire          buf_bist_en;
    wire          buf_bist_wen;
    wire [5:0]    buf_bist_waddr;
    wire [63:0]   buf_bist_wdata;
    wire          buf_bist_ren;
    wire [5:0]    buf_bist_raddr;

    // E0 grant
    wire         e0_taginit;
    wire [7:0]   e0_taginit_row;
    wire         e0_write;
    wire         e0_line;
    wire         e0_fill;
    wire         e0_new;
    wire         e0_inval;
    wire [39:0]  e0_addr;
    wire [5:0]   e0_entry;
    wire [5:0]   e0_pred;
    wire         e0_pred_valid;
    wire         e0_read_req;
    wire [511:0] e0_data;

    // Ingress
    wire         queue_empty;
    wire [33:0]  inval_page_held;
    wire         queue0_valid;
    wire         queue1_valid;
    wire [39:0]  queue0_addr;
    wire [39:0]  queue1_addr;
    wire [39:0]  head_line;
    wire [33:0]  slot0_page;
    wire [33:0]  slot1_page;
    wire         slot0_blocked;
    wire         slot1_blocked;
    wire         alloc_take;
    wire         replay_taken;

    // Metadata pipeline
    wire         fill_ok;
    wire         fill_e1_hold;
    wire         inval_page_busy;
    wire [1:0]   lines_e1_e3;
    wire         e4_write_req;
    wire         tw_valid;
    wire [7:0]   tw_set;
    wire         tw_macro;
    wire [53:0]  tw_word;
    wire         e1_new_valid;
    wire [5:0]   e1_entry;
    wire [5:0]   e2_pred_entry;
    wire [2:0]   e3_slot_class;
    wire [39:0]  e2_search_line;
    wire         e3_spill_new;
    wire [39:0]  e3_spill_line;
    wire [33:0]  e3_page;
    wire         e4_open;
    wire [33:0]  e4_open_page;
    wire [107:0] e4_open_tags;
    wire         e3_buf_valid;
    wire [5:0]   e3_buf_entry;
    wire         e4_buf_valid;
    wire [5:0]   e4_buf_entry;
    wire         e4_buf_wait;
    wire [2:0]   e4_buf_class;
    wire [36:0]  e4_buf_loc;
    wire         e4_buf_wt;
    wire         e4_buf_attached;
    wire [2:0]   e4_buf_miss_id;
    wire         e4_buf_retry_spill;
    wire         e4_buf_retry_entry;
    wire         e4_buf_held;
    wire         e4_buf_barrier;
    wire         e4_page_queued;
    wire [3:0]   wt_pushed;
    wire [3:0]   wt_sent;
    wire [511:0] e4_buf_data;
    wire         wt_push;
    wire [33:0]  wt_page;
    wire [255:0] wt_record;

    // Compressor
    wire [2:0]   e3_class;
    wire [3:0]   e3_code;
    wire [511:0] e4_slot_data;
    wire [511:0] e4_raw_data;

    // Buffer control
    wire                    alloc_valid;
    wire [5:0]              alloc_entry;
    wire [6:0]              free_count;
    wire                    buffer_empty;
    wire [5:0]              e1_pred;
    wire                    e1_pred_valid;
    wire                    pred_wait;
    wire                    pred_attached;
    wire [2:0]              pred_miss_id;
    wire                    pred_retry_spill;
    wire                    pred_retry_entry;
    wire                    free0_valid;
    wire [5:0]              free0_entry;
    wire                    free1_valid;
    wire [5:0]              free1_entry;
    wire                    active_waiting;
    wire                    unattached_any;
    wire [BUFFER_DEPTH-1:0] probe_match;
    wire [BUFFER_DEPTH-1:0] newest;
    wire [BUFFER_DEPTH-1:0] probe_pick;
    wire [2:0]              pick_state;
    wire [2:0]              pick_class;
    wire [36:0]             pick_loc;
    wire                    pick_replay;
    wire [BUFFER_DEPTH-1:0] probe_lock;
    wire                    probe_read_req;
    wire [5:0]              probe_read_entry;
    wire                    probe_read_grant;
    wire                    rd_drain;
    wire [5:0]              rd_entry;
    wire [36:0]             rd_loc;
    wire [2:0]              rd_class;
    wire                    zero_done;
    wire [5:0]              zero_entry;
    wire                    rd_replay;
    wire [15:0]             rd_replay_slice;
    wire                    rd_fill;
    wire                    rd_active;
    wire [39:0]             rd_addr;
    wire [5:0]              rd_pred;
    wire                    rd_pred_valid;

    // Write out
    wire         drain_loaded;
    wire         drain_slot_ok;
    wire         dw_done;
    wire [5:0]   dw_done_entry;
    wire         wt_done;
    wire [5:0]   wt_done_entry;
    wire [3:0]   wt_count;
    wire         req_page_queued;
    wire         inval_page_queued;

    // Miss queue
    wire         e3_join;
    wire [2:0]   e3_join_id;
    wire         open_avail;
    wire [2:0]   open_id;
    wire         attach_req;
    wire [33:0]  attach_page;
    wire [2:0]   attach_id;
    wire [33:0]  req_page_check;
    wire         active_valid;
    wire         active_offer;
    wire [2:0]   active_id;
    wire         active_written;
    wire         replay_refuse;
    wire [33:0]  active_page;
    wire [33:0]  active_page_next;
    wire [255:0] active_record;
    wire [107:0] active_tags;
    wire         replay_phase;
    wire         entry_free;
    wire         inval_page_missing;

    // Spill
    wire         e2_spill_hit;
    wire [36:0]  e2_spill_loc;
    wire         probe_spill_hit;
    wire [36:0]  probe_spill_loc;
    wire         can_spill;
    wire [36:0]  spill_next_loc;

    // Probe
    wire [39:0]  probe_addr;

    assign core_idle = ~ctrl_enable & buffer_empty & queue_empty & inval_ready;

    // New lines wait at E0 while the buffer is nearly full and a miss entry has
    // lines to replay. A full buffer forces the drain ahead of replays, and the
    // waiting lines would then keep it full.
    reg admit_hold;

    always @(posedge clk) begin
        if (rst) begin
            admit_hold <= 1'b0;
        end else begin
            admit_hold <= (buffer_used >= HOLD_LEVEL) & replay_phase;
        end
    end

    // A fill write refused while a lookup of its set is in E1 holds new lines at E0
    // until it goes. Its replay returns through the read port four or more cycles
    // later, and a hold of the refused cycle alone would let a new lookup of the set
    // reach E1 just ahead of it again.
    reg fill_hold;

    always @(posedge clk) begin
        if (rst) begin
            fill_hold <= 1'b0;
        end else begin
            fill_hold <= ~e0_fill & ~active_written & (fill_hold | (rd_replay & ~replay_refuse & rd_fill & fill_e1_hold));
        end
    end

    // AHB slave and register file
    imc_regs u_regs (
        .hclk          (hclk),
        .hrst          (hrst),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .core_rst_seen (core_rst_seen),
        .core_irq      (core_irq),
        .acc_req       (acc_req),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_ack       (acc_ack),
        .acc_rdata     (acc_rdata),
        .acc_error     (acc_error)
    );

    imc_core_regs u_core_regs (
        .clk             (clk),
        .rst             (rst),
        .fabric_rst_seen (fabric_rst_seen),
        .acc_req         (acc_req),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_ack         (acc_ack),
        .acc_rdata       (acc_rdata),
        .acc_error       (acc_error),
        .ctrl_enable     (ctrl_enable),
        .ctrl_irq_enable (ctrl_irq_enable),
        .spill_base      (spill_base),
        .spill_size      (spill_size),
        .spill_rptr      (spill_rptr),
        .spill_size_write (spill_size_write),
        .spill_row_sel   (spill_row_sel),
        .inval_valid     (inval_valid),
        .inval_page      (inval_page),
        .mbist_start     (mbist_start),
        .mbist_groups    (mbist_groups),
        .core_irq        (core_irq),
        .init_done       (init_done),
        .spill_full      (spill_full),
        .inval_ready     (inval_ready),
        .inval_busy      (inval_busy),
        .page_held       (page_held),
        .release_req     (release_req),
        .spill_rows_used (spill_rows_used),
        .buffer_used     (buffer_used),
        .spill_wptr      (spill_wptr),
        .spill_row_addr  (spill_row_addr),
        .spill_row_loc   (spill_row_loc),
        .spill_row_valid (spill_row_valid),
        .core_idle       (core_idle),
        .count_evict     (count_evict),
        .count_probe     (count_probe),
        .count_miss      (count_miss),
        .count_move      (count_move),
        .count_spill     (count_spill),
        .mbist_busy      (mbist_busy),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    imc_mbist u_mbist (
        .clk          (clk),
        .rst          (rst),
        .start        (mbist_start),
        .groups       (mbist_groups),
        .busy         (mbist_busy),
        .done         (mbist_done),
        .fail         (mbist_fail),
        .meta_bist_en (meta_bist_en),
        .meta_ce      (meta_bist_ce),
        .meta_we      (meta_bist_we),
        .meta_addr    (meta_bist_addr),
        .meta_wdata   (meta_bist_wdata),
        .meta_rdata   (rec_rdata),
        .tag_bist_en  (tag_bist_en),
        .tag_ce       (tag_bist_ce),
        .tag_we       (tag_bist_we),
        .tag_addr     (tag_bist_addr),
        .tag_wdata    (tag_bist_wdata),
        .tag_rdata    (tag_rdata),
        .buf_bist_en  (buf_bist_en),
        .buf_wen      (buf_bist_wen),
        .buf_waddr    (buf_bist_waddr),
        .buf_wdata    (buf_bist_wdata),
        .buf_ren      (buf_bist_ren),
        .buf_raddr    (buf_bist_raddr),
        .buf_rdata    (buf_rdata)
    );

    // Eviction pipeline
    imc_ingress u_ingress (
        .clk               (clk),
        .rst               (rst),
        .test_mode (test_mode),
        .ev_valid          (ev_valid),
        .ev_ready          (ev_ready),
        .ev_addr           (ev_addr),
        .ev_data           (ev_data),
        .enable            (ctrl_enable),
        .mbist_busy        (mbist_busy),
        .init_done         (init_done),
        .queue_empty       (queue_empty),
        .count_evict       (count_evict),
        .inval_valid       (inval_valid),
        .inval_page        (inval_page),
        .inval_ready       (inval_ready),
        .inval_busy        (inval_busy),
        .inval_page_held   (inval_page_held),
        .inval_conflict    (inval_page_busy | inval_page_missing | inval_page_queued),
        .release_req       (release_req),
        .page_held         (page_held),
        .hold_on           (hold_on),
        .hold_search       (hold_search),
        .hold_busy         (hold_busy),
        .hold_release      (hold_release),
        .retry_block       (retry_block),
        .queue0_valid      (queue0_valid),
        .queue1_valid      (queue1_valid),
        .queue0_addr       (queue0_addr),
        .queue1_addr       (queue1_addr),
        .head_line         (head_line),
        .slot0_page        (slot0_page),
        .slot1_page        (slot1_page),
        .slot0_blocked     (slot0_blocked | admit_hold | fill_hold),
        .slot1_blocked     (slot1_blocked | admit_hold | fill_hold),
        .alloc_valid       (alloc_valid),
        .alloc_entry       (alloc_entry),
        .free_count        (free_count),
        .attach_busy       (attach_req),
        .alloc_take        (alloc_take),
        .replay_valid      (rd_replay & ~replay_refuse),
        .replay_slice_valid (rd_replay_slice & {16{~replay_refuse}}),
        .replay_fill       (rd_fill),
        .replay_active     (rd_active),
        .replay_addr       (rd_addr),
        .replay_entry      (rd_entry),
        .replay_pred       (rd_pred),
        .replay_pred_valid (rd_pred_valid),
        .buffer_rdata      (buf_rdata),
        .replay_taken      (replay_taken),
        .active_written    (active_written),
        .e4_write_req      (e4_write_req),
        .fill_ok           (fill_ok),
        .lines_e1_e3       (lines_e1_e3),
        .wt_count          (wt_count),
        .wt_push           (wt_push),
        .e0_taginit        (e0_taginit),
        .e0_taginit_row    (e0_taginit_row),
        .e0_write          (e0_write),
        .e0_line           (e0_line),
        .e0_fill           (e0_fill),
        .e0_new            (e0_new),
        .e0_inval          (e0_inval),
        .e0_addr           (e0_addr),
        .e0_entry          (e0_entry),
        .e0_pred           (e0_pred),
        .e0_pred_valid     (e0_pred_valid),
        .e0_read_req       (e0_read_req),
        .e0_data           (e0_data)
    );

    imc_compressor u_compressor (
        .clk           (clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .in_valid      (e0_line),
        .in_data       (e0_data),
        .e3_slot_class (e3_slot_class),
        .e3_class      (e3_class),
        .e3_code       (e3_code),
        .e4_slot_data  (e4_slot_data),
        .e4_raw_data   (e4_raw_data)
    );

    imc_meta_pipe u_meta_pipe (
        .clk                (clk),
        .rst                (rst),
        .e0_taginit         (e0_taginit),
        .e0_taginit_row     (e0_taginit_row),
        .e0_write           (e0_write),
        .e0_line            (e0_line),
        .e0_fill            (e0_fill),
        .e0_new             (e0_new),
        .e0_inval           (e0_inval),
        .e0_addr            (e0_addr),
        .e0_entry           (e0_entry),
        .e0_pred            (e0_pred),
        .e0_pred_valid      (e0_pred_valid),
        .e0_read_req        (e0_read_req),
        .replay_read        (rd_replay),
        .replay_read_entry  (rd_entry),
        .active_valid       (active_valid),
        .active_page        (active_page),
        .active_page_next   (active_page_next),
        .active_record      (active_record),
        .active_tags        (active_tags),
        .fill_ok            (fill_ok),
        .fill_e1_hold       (fill_e1_hold),
        .inval_page         (inval_page_held),
        .hold_on            (hold_on),
        .inval_page_busy    (inval_page_busy),
        .lines_e1_e3        (lines_e1_e3),
        .e4_write_req       (e4_write_req),
        .rec_ce             (rec_ce),
        .rec_we             (rec_we),
        .rec_addr           (rec_addr),
        .rec_wdata          (rec_wdata),
        .rec_rdata          (rec_rdata),
        .tag_ce             (tag_ce),
        .tag_we             (tag_we),
        .tag_addr           (tag_addr),
        .tag_wdata          (tag_wdata),
        .tag_rdata          (tag_rdata),
        .tw_valid           (tw_valid),
        .tw_set             (tw_set),
        .tw_macro           (tw_macro),
        .tw_word            (tw_word),
        .e1_new_valid       (e1_new_valid),
        .e1_entry_out       (e1_entry),
        .e1_pred            (e1_pred),
        .e1_pred_valid      (e1_pred_valid),
        .e2_pred_entry      (e2_pred_entry),
        .pred_wait          (pred_wait),
        .pred_attached      (pred_attached),
        .pred_miss_id       (pred_miss_id),
        .pred_retry_spill   (pred_retry_spill),
        .pred_retry_entry   (pred_retry_entry),
        .free0_valid        (free0_valid),
        .free0_entry        (free0_entry),
        .free1_valid        (free1_valid),
        .free1_entry        (free1_entry),
        .e3_class           (e3_class),
        .e3_slot_class      (e3_slot_class),
        .e4_slot_data       (e4_slot_data),
        .e4_raw_data        (e4_raw_data),
        .e2_search_line     (e2_search_line),
        .e2_spill_hit       (e2_spill_hit),
        .e2_spill_loc       (e2_spill_loc),
        .can_spill          (can_spill),
        .spill_next_loc     (spill_next_loc),
        .e3_spill_new       (e3_spill_new),
        .e3_spill_line      (e3_spill_line),
        .e3_page            (e3_page),
        .e3_join            (e3_join),
        .e3_join_id         (e3_join_id),
        .open_avail         (open_avail),
        .open_id            (open_id),
        .e4_open            (e4_open),
        .e4_open_page       (e4_open_page),
        .e4_open_tags       (e4_open_tags),
        .e3_buf_valid       (e3_buf_valid),
        .e3_buf_entry       (e3_buf_entry),
        .e4_buf_valid       (e4_buf_valid),
        .e4_buf_entry       (e4_buf_entry),
        .e4_buf_wait        (e4_buf_wait),
        .e4_buf_class       (e4_buf_class),
        .e4_buf_loc         (e4_buf_loc),
        .e4_buf_wt          (e4_buf_wt),
        .e4_buf_attached    (e4_buf_attached),
        .e4_buf_miss_id     (e4_buf_miss_id),
        .e4_buf_retry_spill (e4_buf_retry_spill),
        .e4_buf_retry_entry (e4_buf_retry_entry),
        .e4_buf_held        (e4_buf_held),
        .e4_buf_barrier     (e4_buf_barrier),
        .e4_buf_data        (e4_buf_data),
        .e4_page_queued     (e4_page_queued),
        .wt_push            (wt_push),
        .wt_page            (wt_page),
        .wt_record          (wt_record),
        .count_miss         (count_miss),
        .count_move         (count_move),
        .count_spill        (count_spill)
    );

    imc_buffer_ctrl #(
        .DEPTH (BUFFER_DEPTH)
    ) u_buffer_ctrl (
        .clk              (clk),
        .rst              (rst),
        .test_mode (test_mode),
        .alloc_valid      (alloc_valid),
        .alloc_entry      (alloc_entry),
        .free_count       (free_count),
        .used_count       (buffer_used),
        .empty            (buffer_empty),
        .alloc_take       (alloc_take),
        .alloc_addr       (head_line),
        .evict_addr       (head_line),
        .attach_req       (attach_req),
        .attach_page      (attach_page),
        .attach_id        (attach_id),
        .hold_on          (hold_on),
        .hold_search      (hold_search),
        .hold_page        (inval_page_held),
        .hold_release     (hold_release),
        .hold_busy        (hold_busy),
        .e1_new_valid     (e1_new_valid),
        .e1_entry         (e1_entry),
        .e1_pred          (e1_pred),
        .e1_pred_valid    (e1_pred_valid),
        .e2_pred          (e2_pred_entry),
        .pred_wait        (pred_wait),
        .pred_attached    (pred_attached),
        .pred_miss_id     (pred_miss_id),
        .pred_retry_spill (pred_retry_spill),
        .pred_retry_entry (pred_retry_entry),
        .free0_valid      (free0_valid),
        .free0_entry      (free0_entry),
        .free1_valid      (free1_valid),
        .free1_entry      (free1_entry),
        .replay_taken     (replay_taken),
        .e3_valid         (e3_buf_valid),
        .e3_entry         (e3_buf_entry),
        .e4_valid         (e4_buf_valid),
        .e4_entry         (e4_buf_entry),
        .e4_wait          (e4_buf_wait),
        .e4_class         (e4_buf_class),
        .e4_loc           (e4_buf_loc),
        .e4_wt            (e4_buf_wt),
        .e4_attached      (e4_buf_attached),
        .e4_miss_id       (e4_buf_miss_id),
        .e4_retry_spill   (e4_buf_retry_spill),
        .e4_retry_entry   (e4_buf_retry_entry),
        .e4_held          (e4_buf_held),
        .e4_barrier       (e4_buf_barrier),
        .wt_pushed        (wt_pushed),
        .wt_sent          (wt_sent),
        .e4_data          (e4_buf_data),
        .active_valid     (active_valid),
        .active_offer     (active_offer),
        .active_id        (active_id),
        .active_written   (active_written),
        .retry_block      (retry_block),
        .can_spill        (can_spill & ~replay_phase),
        .entry_free       (entry_free),
        .active_waiting   (active_waiting),
        .unattached_any   (unattached_any),
        .probe_addr       (probe_addr),
        .probe_match      (probe_match),
        .newest           (newest),
        .probe_pick       (probe_pick),
        .pick_state       (pick_state),
        .pick_class       (pick_class),
        .pick_loc         (pick_loc),
        .pick_replay      (pick_replay),
        .probe_lock       (probe_lock),
        .probe_read_req   (probe_read_req),
        .probe_read_entry (probe_read_entry),
        .probe_read_grant (probe_read_grant),
        .drain_slot_ok    (drain_slot_ok),
        .rd_drain         (rd_drain),
        .rd_entry         (rd_entry),
        .rd_loc           (rd_loc),
        .rd_class         (rd_class),
        .drain_loaded     (drain_loaded),
        .zero_done        (zero_done),
        .zero_entry       (zero_entry),
        .dw_done          (dw_done),
        .dw_done_entry    (dw_done_entry),
        .wt_done          (wt_done),
        .wt_done_entry    (wt_done_entry),
        .rd_replay        (rd_replay),
        .rd_replay_slice  (rd_replay_slice),
        .rd_fill          (rd_fill),
        .rd_active        (rd_active),
        .rd_addr          (rd_addr),
        .rd_pred          (rd_pred),
        .rd_pred_valid    (rd_pred_valid),
        .buf_wen          (buf_wen),
        .buf_waddr        (buf_waddr),
        .buf_wdata        (buf_wdata),
        .buf_ren          (buf_ren),
        .buf_raddr        (buf_raddr)
    );

    imc_write_out u_write_out (
        .clk               (clk),
        .rst               (rst),
        .test_mode (test_mode),
        .drain_valid       (rd_drain),
        .drain_entry       (rd_entry),
        .drain_loc         (rd_loc),
        .drain_class       (rd_class),
        .buffer_rdata      (buf_rdata),
        .drain_loaded      (drain_loaded),
        .drain_slot_ok     (drain_slot_ok),
        .dw_valid          (dw_valid),
        .dw_ready          (dw_ready),
        .dw_loc            (dw_loc),
        .dw_class          (dw_class),
        .dw_data           (dw_data),
        .dw_done           (dw_done),
        .dw_done_entry     (dw_done_entry),
        .zero_done         (zero_done),
        .zero_entry        (zero_entry),
        .wt_push           (wt_push),
        .wt_page           (wt_page),
        .wt_record         (wt_record),
        .wt_entry          (e4_buf_entry),
        .mf_wb_valid       (mf_wb_valid),
        .mf_wb_ready       (mf_wb_ready),
        .mf_wb_page        (mf_wb_page),
        .mf_wb_record      (mf_wb_record),
        .wt_done           (wt_done),
        .wt_done_entry     (wt_done_entry),
        .wt_count          (wt_count),
        .wt_pushed         (wt_pushed),
        .wt_sent           (wt_sent),
        .e4_page           (wt_page),
        .e4_page_queued    (e4_page_queued),
        .req_page          (req_page_check),
        .req_page_queued   (req_page_queued),
        .inval_page        (inval_page_held),
        .inval_page_queued (inval_page_queued)
    );

    imc_miss_queue u_miss_queue (
        .clk                (clk),
        .rst                (rst),
        .test_mode (test_mode),
        .e3_page            (e3_page),
        .e3_join            (e3_join),
        .e3_join_id         (e3_join_id),
        .open_avail         (open_avail),
        .open_id            (open_id),
        .e4_open            (e4_open),
        .e4_open_page       (e4_open_page),
        .e4_open_tags       (e4_open_tags),
        .tw_valid           (tw_valid),
        .tw_set             (tw_set),
        .tw_macro           (tw_macro),
        .tw_word            (tw_word),
        .e4_write_req       (e4_write_req),
        .unattached_any     (unattached_any),
        .attach_req         (attach_req),
        .attach_page        (attach_page),
        .attach_id          (attach_id),
        .mf_req_valid       (mf_req_valid),
        .mf_req_ready       (mf_req_ready),
        .mf_req_page        (mf_req_page),
        .mf_fill_valid      (mf_fill_valid),
        .mf_fill_page       (mf_fill_page),
        .mf_fill_record     (mf_fill_record),
        .req_page_check     (req_page_check),
        .req_page_queued    (req_page_queued),
        .wt_taken           (wt_done),
        .slot0_page         (slot0_page),
        .slot1_page         (slot1_page),
        .slot0_blocked      (slot0_blocked),
        .slot1_blocked      (slot1_blocked),
        .active_valid       (active_valid),
        .active_offer       (active_offer),
        .active_id          (active_id),
        .active_written     (active_written),
        .active_page        (active_page),
        .active_page_next   (active_page_next),
        .active_record      (active_record),
        .active_tags        (active_tags),
        .fill_launched      (e0_fill),
        .replay_read        (rd_replay),
        .replay_read_active (rd_active),
        .replay_read_taken  (replay_taken),
        .replay_refuse      (replay_refuse),
        .active_waiting     (active_waiting),
        .e4_wait_attached   (e4_buf_valid & e4_buf_wait & e4_buf_attached),
        .e4_wait_id         (e4_buf_miss_id),
        .replay_phase       (replay_phase),
        .entry_free         (entry_free),
        .inval_page         (inval_page_held),
        .inval_page_missing (inval_page_missing)
    );

    imc_spill u_spill (
        .clk        (clk),
        .rst        (rst),
        .test_mode (test_mode),
        .spill_base (spill_base),
        .spill_size (spill_size),
        .spill_rptr (spill_rptr),
        .size_write (spill_size_write),
        .spill_wptr (spill_wptr),
        .e2_line    (e2_search_line),
        .e2_hit     (e2_spill_hit),
        .e2_loc     (e2_spill_loc),
        .probe_line (probe_addr),
        .probe_hit  (probe_spill_hit),
        .probe_loc  (probe_spill_loc),
        .can_spill  (can_spill),
        .next_loc   (spill_next_loc),
        .alloc      (e3_spill_new),
        .alloc_line (e3_spill_line),
        .drop       (hold_release),
        .drop_page  (inval_page_held),
        .row_sel    (spill_row_sel),
        .row_addr   (spill_row_addr),
        .row_loc    (spill_row_loc),
        .row_valid  (spill_row_valid),
        .rows_used  (spill_rows_used),
        .spill_full (spill_full)
    );

    imc_probe #(
        .DEPTH (BUFFER_DEPTH)
    ) u_probe (
        .clk          (clk),
        .rst          (rst),
        .test_mode (test_mode),
        .pr_valid     (pr_valid),
        .pr_ready     (pr_ready),
        .pr_addr      (pr_addr),
        .pr_tag       (pr_tag),
        .pr_rsp_valid (pr_rsp_valid),
        .pr_rsp_tag   (pr_rsp_tag),
        .pr_rsp_kind  (pr_rsp_kind),
        .pr_rsp_class (pr_rsp_class),
        .pr_rsp_loc   (pr_rsp_loc),
        .pr_rsp_data  (pr_rsp_data),
        .init_done    (init_done),
        .count_probe  (count_probe),
        .search_addr  (probe_addr),
        .search_match (probe_match),
        .queue0_valid (queue0_valid),
        .queue0_addr  (queue0_addr),
        .queue1_valid (queue1_valid),
        .queue1_addr  (queue1_addr),
        .spill_hit    (probe_spill_hit),
        .spill_loc    (probe_spill_loc),
        .newest       (newest),
        .pick         (probe_pick),
        .pick_state   (pick_state),
        .pick_class   (pick_class),
        .pick_loc     (pick_loc),
        .pick_replay  (pick_replay),
        .lock         (probe_lock),
        .read_req     (probe_read_req),
        .read_entry   (probe_read_entry),
        .read_grant   (probe_read_grant),
        .buffer_rdata (buf_rdata)
    );

    // SRAMs
    imc_sram_meta u_rec_0 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[0]),
        .f_we    (rec_we[0]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[127:0]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[127:0])
    );

    imc_sram_meta u_rec_1 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[1]),
        .f_we    (rec_we[1]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[255:128]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[255:128])
    );

    imc_sram_meta u_rec_2 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[2]),
        .f_we    (rec_we[2]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[127:0]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[383:256])
    );

    imc_sram_meta u_rec_3 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[3]),
        .f_we    (rec_we[3]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[255:128]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[511:384])
    );

    imc_sram_meta u_rec_4 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[4]),
        .f_we    (rec_we[4]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[127:0]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[639:512])
    );

    imc_sram_meta u_rec_5 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[5]),
        .f_we    (rec_we[5]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[255:128]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[767:640])
    );

    imc_sram_meta u_rec_6 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[6]),
        .f_we    (rec_we[6]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[127:0]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[895:768])
    );

    imc_sram_meta u_rec_7 (
        .clk     (clk),
        .bist_en (meta_bist_en),
        .f_ce    (rec_ce[7]),
        .f_we    (rec_we[7]),
        .f_addr  (rec_addr),
        .f_wdata (rec_wdata[255:128]),
        .b_ce    (meta_bist_ce),
        .b_we    (meta_bist_we),
        .b_addr  (meta_bist_addr),
        .b_wdata (meta_bist_wdata),
        .rdata   (rec_rdata[1023:896])
    );

    imc_sram_tag u_tag_0 (
        .clk     (clk),
        .bist_en (tag_bist_en),
        .f_ce    (tag_ce[0]),
        .f_we    (tag_we[0]),
        .f_addr  (tag_addr),
        .f_wdata (tag_wdata),
        .b_ce    (tag_bist_ce),
        .b_we    (tag_bist_we),
        .b_addr  (tag_bist_addr),
        .b_wdata (tag_bist_wdata),
        .rdata   (tag_rdata[63:0])
    );

    imc_sram_tag u_tag_1 (
        .clk     (clk),
        .bist_en (tag_bist_en),
        .f_ce    (tag_ce[1]),
        .f_we    (tag_we[1]),
        .f_addr  (tag_addr),
        .f_wdata (tag_wdata),
        .b_ce    (tag_bist_ce),
        .b_we    (tag_bist_we),
        .b_addr  (tag_bist_addr),
        .b_wdata (tag_bist_wdata),
        .rdata   (tag_rdata[127:64])
    );

    imc_sram_buf u_buf_0 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[63:0]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[63:0])
    );

    imc_sram_buf u_buf_1 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[127:64]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[127:64])
    );

    imc_sram_buf u_buf_2 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[191:128]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[191:128])
    );

    imc_sram_buf u_buf_3 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[255:192]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[255:192])
    );

    imc_sram_buf u_buf_4 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[319:256]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[319:256])
    );

    imc_sram_buf u_buf_5 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[383:320]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[383:320])
    );

    imc_sram_buf u_buf_6 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[447:384]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[447:384])
    );

    imc_sram_buf u_buf_7 (
        .clk     (clk),
        .bist_en (buf_bist_en),
        .f_wen   (buf_wen),
        .f_waddr (buf_waddr),
        .f_wdata (buf_wdata[511:448]),
        .f_ren   (buf_ren),
        .f_raddr (buf_raddr),
        .b_wen   (buf_bist_wen),
        .b_waddr (buf_bist_waddr),
        .b_wdata (buf_bist_wdata),
        .b_ren   (buf_bist_ren),
        .b_raddr (buf_bist_raddr),
        .rdata   (buf_rdata[511:448])
    );

endmodule
