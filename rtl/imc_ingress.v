// Eviction input and the E0 slot. New lines wait in a two-entry queue and get a
// buffer entry when they take the E0 slot. The slot goes, in this order, to a record
// or tag write from E4, the tag init, a replay read from the buffer (the fill write
// rides on the first replay of its miss entry), a page invalidate and a new line.
// The address source is chosen from registered requests only, so a replay that
// cannot go leaves the slot idle rather than handing it to a lower request.
// A page invalidate holds its page from its E0 slot until the release write: the
// page's waiting lines and every later line of it wait in the buffer meanwhile.
module imc_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    input  wire         ev_valid,
    output reg          ev_ready,
    input  wire [39:0]  ev_addr,
    input  wire [511:0] ev_data,

    input  wire         enable,
    input  wire         mbist_busy,
    output reg          init_done,
    output wire         queue_empty,
    output reg          count_evict,

    // page invalidate
    input  wire         inval_valid,
    input  wire [33:0]  inval_page,
    output wire         inval_ready,
    output wire         inval_busy,
    output wire [33:0]  inval_page_held,
    input  wire         inval_conflict,
    input  wire         release_req,
    output wire         page_held,
    output wire         hold_on,
    output wire         hold_search,
    input  wire         hold_busy,
    output wire         hold_release,
    output wire         retry_block,

    // input queue, searched by probes
    output wire         queue0_valid,
    output wire         queue1_valid,
    output wire [39:0]  queue0_addr,
    output wire [39:0]  queue1_addr,
    output wire [39:0]  head_line,
    output wire [33:0]  slot0_page,
    output wire [33:0]  slot1_page,
    input  wire         slot0_blocked,
    input  wire         slot1_blocked,

    // buffer allocation
    input  wire         alloc_valid,
    input  wire [5:0]   alloc_entry,
    input  wire [6:0]   free_count,
    input  wire         attach_busy,
    output wire         alloc_take,

    // replay read data stage
    input  wire         replay_valid,
    input  wire [15:0]  replay_slice_valid,
    input  wire         replay_fill,
    input  wire         replay_active,
    input  wire [39:0]  replay_addr,
    input  wire [5:0]   replay_entry,
    input  wire [5:0]   replay_pred,
    input  wire         replay_pred_valid,
    input  wire [511:0] buffer_rdata,
    output wire         replay_taken,

    // pipeline and queue state
    input  wire         active_written,
    input  wire         e4_write_req,
    input  wire         fill_ok,
    input  wire [1:0]   lines_e1_e3,
    input  wire [3:0]   wt_count,
    input  wire         wt_push,

    // E0 grant
    output wire         e0_taginit,
    output wire [7:0]   e0_taginit_row,
    output wire         e0_write,
    output wire         e0_line,
    output wire         e0_fill,
    output wire         e0_new,
    output wire         e0_inval,
    output wire [39:0]  e0_addr,
    output wire [5:0]   e0_entry,
    output wire [5:0]   e0_pred,
    output wire         e0_pred_valid,
    output wire         e0_read_req,
    output wire [511:0] e0_data
);

    localparam WT_DEPTH = 8;

    localparam INV_IDLE   = 3'd0;
    localparam INV_WAIT   = 3'd1;
    localparam INV_LAUNCH = 3'd2;
    localparam INV_FLIGHT = 3'd3;
    localparam INV_DRAIN  = 3'd4;
    localparam INV_HELD   = 3'd5;

    // Input queue
    wire         push = ev_valid & ev_ready;
    wire         pop;
    wire         head_slot;
    wire         head_valid;
    wire [551:0] head_bits;
    wire         slot0_valid;
    wire         slot1_valid;
    wire [551:0] slot0_bits;
    wire [551:0] slot1_bits;

    imc_queue2 #(
        .WIDTH (552)
    ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .push_ready (ev_ready),
        .push       (push),
        .push_data  ({ev_data, ev_addr}),
        .pop        (pop),
        .head_slot  (head_slot),
        .head_valid (head_valid),
        .head_data  (head_bits),
        .valid0     (slot0_valid),
        .valid1     (slot1_valid),
        .data0      (slot0_bits),
        .data1      (slot1_bits)
    );

    wire [39:0]  head_addr = head_bits[39:0];
    wire [511:0] head_data = head_bits[551:40];

    assign queue0_valid = slot0_valid;
    assign queue1_valid = slot1_valid;
    assign queue0_addr = slot0_bits[39:0];
    assign queue1_addr = slot1_bits[39:0];
    assign head_line = head_addr;
    assign slot0_page = slot0_bits[39:6];
    assign slot1_page = slot1_bits[39:6];
    assign queue_empty = ~head_valid;

    // Tag init after reset and after MBIST
    reg       init_run;
    reg [7:0] init_row;
    reg       mbist_busy_q;

    always @(posedge clk) begin
        if (rst) begin
            init_run <= 1'b1;
            init_row <= 8'd0;
            init_done <= 1'b0;
            mbist_busy_q <= 1'b0;
        end else begin
            mbist_busy_q <= mbist_busy;
            if (mbist_busy) begin
                init_done <= 1'b0;
                init_run <= 1'b0;
                init_row <= 8'd0;
            end else if (mbist_busy_q) begin
                init_run <= 1'b1;
                init_row <= 8'd0;
            end else if (e0_taginit) begin
                init_row <= init_row + 8'd1;
                if (init_row == 8'd255) begin
                    init_run <= 1'b0;
                    init_done <= 1'b1;
                end
            end
        end
    end

    // Page invalidate and page hold
    reg [2:0]  inv_state;
    reg [2:0]  inv_count;
    reg [33:0] inv_page;
    reg        searched;
    reg        release_early;

    always @(posedge clk) begin
        if (rst) begin
            inv_state <= INV_IDLE;
            inv_count <= 3'd0;
            searched <= 1'b0;
            release_early <= 1'b0;
        end else begin
            // A release written before the page is held takes effect once it is.
            if (inv_state == INV_IDLE) begin
                release_early <= 1'b0;
            end else if (release_req & (inv_state != INV_HELD)) begin
                release_early <= 1'b1;
            end

            case (inv_state)
                INV_IDLE: begin
                    inv_count <= 3'd0;
                    searched <= 1'b0;
                    if (inval_valid) begin
                        inv_state <= INV_WAIT;
                    end
                end
                INV_WAIT: begin
                    // Retries picked before the hold may still be on their way
                    // to E1, so the page must stay clear for five cycles.
                    if (inval_conflict) begin
                        inv_count <= 3'd0;
                    end else if (inv_count == 3'd4) begin
                        inv_state <= INV_LAUNCH;
                    end else begin
                        inv_count <= inv_count + 3'd1;
                    end
                end
                INV_LAUNCH: begin
                    inv_count <= 3'd0;
                    if (e0_inval) begin
                        inv_state <= INV_FLIGHT;
                    end
                end
                INV_FLIGHT: begin
                    // The page's waiting lines are marked held by one search of the
                    // buffer while retries are still blocked.
                    if (hold_search) begin
                        searched <= 1'b1;
                    end
                    if (inv_count != 3'd4) begin
                        inv_count <= inv_count + 3'd1;
                    end else if (searched) begin
                        inv_state <= INV_DRAIN;
                    end
                end
                INV_DRAIN: begin
                    if (~hold_busy) begin
                        inv_state <= INV_HELD;
                    end
                end
                default: begin
                    if (release_req | release_early) begin
                        inv_state <= INV_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (inv_state == INV_IDLE) begin
            inv_page <= inval_page;
        end
    end

    assign inval_ready = (inv_state == INV_IDLE);
    assign inval_busy = (inv_state != INV_IDLE) & (inv_state != INV_HELD);
    assign inval_page_held = inv_page;
    assign page_held = (inv_state == INV_HELD);
    assign hold_on = (inv_state == INV_FLIGHT) | (inv_state == INV_DRAIN) | (inv_state == INV_HELD);
    assign hold_search = (inv_state == INV_FLIGHT) & ~searched & ~attach_busy;
    assign hold_release = (inv_state == INV_HELD) & (release_req | release_early);
    assign retry_block = (inv_state == INV_WAIT) | (inv_state == INV_LAUNCH) | (inv_state == INV_FLIGHT);

    // Each slot is compared on its own, so the head pointer only picks a result.
    wire slot0_inval = (slot0_bits[39:6] == inv_page);
    wire slot1_inval = (slot1_bits[39:6] == inv_page);
    wire head_blocked = head_slot ? slot1_blocked : slot0_blocked;
    wire head_inval_block = retry_block & (head_slot ? slot1_inval : slot0_inval);

    // Write-through room for every line that may update its record
    // Counted a cycle early: the queue grows by at most this cycle's push, and the
    // lines in E1 to E4 next cycle are those in E1 to E3 now and the one in E0.
    reg        wt_ok;
    wire [4:0] wt_claim = {1'b0, wt_count} + {4'd0, wt_push} + {3'd0, lines_e1_e3} + 5'd2;

    always @(posedge clk) begin
        if (rst) begin
            wt_ok <= 1'b0;
        end else begin
            wt_ok <= (wt_claim <= WT_DEPTH);
        end
    end

    // Source of the E0 address, from registered requests
    wire src_write = e4_write_req;
    wire src_init = ~src_write & init_run & ~mbist_busy;
    wire src_replay = ~src_write & ~init_run & replay_valid;
    wire src_inval = ~src_write & ~init_run & ~replay_valid & (inv_state == INV_LAUNCH);
    wire src_new = ~src_write & ~init_run & ~replay_valid & (inv_state != INV_LAUNCH);

    wire replay_ok = wt_ok & (replay_fill ? (fill_ok & ~active_written & (inv_state != INV_FLIGHT)) : (~replay_active | active_written));
    wire new_ok = head_valid & ~head_blocked & ~head_inval_block & alloc_valid & wt_ok & ~attach_busy & ~hold_search & init_done;

    assign e0_read_req = src_replay | src_inval | (src_new & head_valid);
    assign e0_write = src_write;
    assign e0_taginit = src_init;
    assign e0_taginit_row = init_row;
    assign e0_inval = src_inval;
    assign replay_taken = src_replay & replay_ok;
    assign e0_new = src_new & new_ok;
    assign e0_line = replay_taken | e0_new;
    assign e0_fill = replay_taken & replay_fill;
    assign alloc_take = e0_new;
    assign pop = e0_new;

    assign e0_addr = replay_valid ? replay_addr : ((inv_state == INV_LAUNCH) ? {inv_page, 6'd0} : head_addr);
    assign e0_entry = replay_valid ? replay_entry : alloc_entry;
    assign e0_pred = replay_pred;
    assign e0_pred_valid = replay_valid & replay_pred_valid;

    // Line data, selected slice by slice with the select copies
    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : data_select
            assign e0_data[32*slice +: 32] = replay_slice_valid[slice] ? buffer_rdata[32*slice +: 32]
                                                                       : head_data[32*slice +: 32];
        end
    endgenerate

    // Ready for the next cycle
    wire [1:0] queue_count = {1'b0, slot0_valid} + {1'b0, slot1_valid};
    wire [1:0] queue_next = queue_count + {1'b0, push} - {1'b0, pop};
    wire [6:0] free_after = free_count - {6'd0, pop};

    always @(posedge clk) begin
        if (rst) begin
            ev_ready <= 1'b0;
            count_evict <= 1'b0;
        end else begin
            ev_ready <= enable & init_done & ~mbist_busy & (queue_next != 2'd2) & (free_after > {5'd0, queue_next});
            count_evict <= push;
        end
    end

endmodule
