// Read probes, answered in request order. A probe waits in a three-slot queue and
// searches the buffer and the spill table from its head, or stays there while its
// line still sits in the input queue. The matches are registered, the next step
// keeps the newest of them and the step after looks that entry up, waiting while it
// is in the pipeline or about to replay. A forward then reads the buffer row (or
// shares a read of that row by the drain or a replay), and the answer is registered
// at the port in the cycle after the data.
module imc_probe #(
    parameter DEPTH = 48
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             test_mode,

    input  wire             pr_valid,
    output reg              pr_ready,
    input  wire [39:0]      pr_addr,
    input  wire [7:0]       pr_tag,
    output reg              pr_rsp_valid,
    output reg  [7:0]       pr_rsp_tag,
    output reg  [1:0]       pr_rsp_kind,
    output reg  [2:0]       pr_rsp_class,
    output reg  [36:0]      pr_rsp_loc,
    output reg  [511:0]     pr_rsp_data,

    input  wire             init_done,
    output reg              count_probe,

    // searches from the queue head
    output wire [39:0]      search_addr,
    input  wire [DEPTH-1:0] search_match,
    input  wire             queue0_valid,
    input  wire [39:0]      queue0_addr,
    input  wire             queue1_valid,
    input  wire [39:0]      queue1_addr,
    input  wire             spill_hit,
    input  wire [36:0]      spill_loc,
    input  wire [DEPTH-1:0] newest,

    // entry lookup
    output wire [DEPTH-1:0] pick,
    input  wire [2:0]       pick_state,
    input  wire [2:0]       pick_class,
    input  wire [36:0]      pick_loc,
    input  wire             pick_replay,
    output wire [DEPTH-1:0] lock,

    // buffer read
    output wire             read_req,
    output wire [5:0]       read_entry,
    input  wire             read_grant,
    input  wire [511:0]     buffer_rdata
);

    localparam ST_WAIT    = 3'd2;
    localparam ST_READY   = 3'd3;
    localparam ST_OUT     = 3'd4;
    localparam ST_WRITTEN = 3'd5;

    localparam KIND_MISS     = 2'd0;
    localparam KIND_FORWARD  = 2'd1;
    localparam KIND_LOCATION = 2'd2;

    function [5:0] encode;
        input [DEPTH-1:0] bits;
        integer b;
        begin
            encode = 6'd0;
            for (b = 0; b < DEPTH; b = b + 1) begin
                if (bits[b]) begin
                    encode = encode | b[5:0];
                end
            end
        end
    endfunction

    // Request queue
    reg  [2:0]  slot_valid;
    reg  [47:0] slot0;
    reg  [47:0] slot1;
    reg  [47:0] slot2;

    wire        push = pr_valid & pr_ready;
    wire        pop;
    wire [47:0] incoming = {pr_tag, pr_addr};
    wire [2:0]  shifted = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
    wire [2:0]  push_slot = push ? (~shifted & {shifted[1:0], 1'b1}) : 3'd0;
    wire [1:0]  count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 3'd0;
            pr_ready <= 1'b0;
            count_probe <= 1'b0;
        end else begin
            slot_valid <= shifted | push_slot;
            // Ready ignores this cycle's pop to keep the port path short, and the
            // third slot makes up for it.
            pr_ready <= init_done & (({1'b0, count} + {2'b00, push}) <= 3'd2);
            count_probe <= push;
        end
    end

    always @(posedge clk) begin
        if (push_slot[0]) begin
            slot0 <= incoming;
        end else if (pop) begin
            slot0 <= slot1;
        end
        if (push_slot[1]) begin
            slot1 <= incoming;
        end else if (pop) begin
            slot1 <= slot2;
        end
        if (push_slot[2]) begin
            slot2 <= incoming;
        end
    end

    wire [39:0] head_addr = slot0[39:0];
    wire        head_in_queue = (queue0_valid & (queue0_addr == head_addr)) | (queue1_valid & (queue1_addr == head_addr));

    assign search_addr = head_addr;

    // Newest step
    // Every entry that matched was committed by the end of the search, because a line
    // still in E0 sits in the input queue then. Its newest flag is therefore settled,
    // and at most one live entry of the line carries it.
    reg             n_valid;
    reg             n_first;
    reg [DEPTH-1:0] n_bits;
    reg [7:0]       n_tag;
    reg             n_spill_hit;
    reg [36:0]      n_spill_loc;

    wire [DEPTH-1:0] n_pick = n_first ? (n_bits & newest) : n_bits;

    // Decide step
    reg             a_valid;
    reg [DEPTH-1:0] a_bits;
    reg [7:0]       a_tag;
    reg             a_spill_hit;
    reg [36:0]      a_spill_loc;

    wire a_wait = pick_replay;

    assign pick = a_bits & {DEPTH{a_valid}};

    reg [1:0]  a_kind;
    reg [2:0]  a_class;
    reg [36:0] a_loc;
    reg        a_read;

    always @(*) begin
        a_kind = KIND_MISS;
        a_class = 3'd0;
        a_loc = 37'd0;
        a_read = 1'b0;
        if (pick_state == ST_WAIT) begin
            a_kind = KIND_FORWARD;
            a_class = 3'd7;
            a_read = 1'b1;
        end else if ((pick_state == ST_READY) | (pick_state == ST_OUT)) begin
            a_kind = KIND_FORWARD;
            a_class = pick_class;
            a_loc = pick_loc;
            a_read = (pick_class != 3'd0);
        end else if (pick_state == ST_WRITTEN) begin
            a_kind = (pick_class == 3'd0) ? KIND_FORWARD : KIND_LOCATION;
            a_class = pick_class;
            a_loc = pick_loc;
        end else if (a_spill_hit) begin
            a_kind = KIND_LOCATION;
            a_class = 3'd7;
            a_loc = a_spill_loc;
        end
    end

    // Read step
    reg             b_valid;
    reg [7:0]       b_tag;
    reg [1:0]       b_kind;
    reg [2:0]       b_class;
    reg [36:0]      b_loc;
    reg             b_read;
    reg [DEPTH-1:0] b_bits;

    wire b_go = b_valid & (~b_read | read_grant);
    wire b_accept = ~b_valid | b_go;
    wire a_done = a_valid & ~a_wait & b_accept;
    wire a_accept = ~a_valid | a_done;
    wire n_accept = ~n_valid | a_accept;

    assign pop = slot_valid[0] & ~head_in_queue & n_accept;
    assign read_req = b_valid & b_read;
    assign read_entry = encode(b_bits);

    // An entry picked by a probe stays allocated until the probe is past it. The
    // newest step locks its pick once it has to hold it for a second cycle.
    assign lock = ({DEPTH{n_valid & ~n_first}} & n_bits) | ({DEPTH{a_valid}} & a_bits) | ({DEPTH{b_valid & b_read}} & b_bits);

    always @(posedge clk) begin
        if (rst) begin
            n_valid <= 1'b0;
            n_first <= 1'b0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            if (n_accept) begin
                n_valid <= pop;
                n_first <= 1'b1;
            end else begin
                n_first <= 1'b0;
            end
            if (a_accept) begin
                a_valid <= n_valid;
            end
            if (a_done) begin
                b_valid <= 1'b1;
            end else if (b_go) begin
                b_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (n_accept) begin
            n_bits <= search_match;
            n_tag <= slot0[47:40];
            n_spill_hit <= spill_hit;
            n_spill_loc <= spill_loc;
        end else begin
            n_bits <= n_pick;
        end
        if (a_accept) begin
            a_bits <= n_pick;
            a_tag <= n_tag;
            a_spill_hit <= n_spill_hit;
            a_spill_loc <= n_spill_loc;
        end
        if (a_done) begin
            b_tag <= a_tag;
            b_kind <= a_kind;
            b_class <= a_class;
            b_loc <= a_loc;
            b_read <= a_read;
            b_bits <= a_bits;
        end
    end

    // Data step and answer
    reg        c_valid;
    reg [7:0]  c_tag;
    reg [1:0]  c_kind;
    reg [2:0]  c_class;
    reg [36:0] c_loc;
    reg        c_read;

    always @(posedge clk) begin
        if (rst) begin
            c_valid <= 1'b0;
            pr_rsp_valid <= 1'b0;
        end else begin
            c_valid <= b_go;
            pr_rsp_valid <= c_valid;
        end
    end

    always @(posedge clk) begin
        if (b_go) begin
            c_tag <= b_tag;
            c_kind <= b_kind;
            c_class <= b_class;
            c_loc <= b_loc;
            c_read <= b_read;
        end
    end

    wire clk_answer;

    imc_clock_gate u_gate_answer (
        .clk         (clk),
        .enable      (c_valid),
        .test_enable (test_mode),
        .gated_clk   (clk_answer)
    );

    always @(posedge clk_answer) begin
        pr_rsp_tag <= c_tag;
        pr_rsp_kind <= c_kind;
        pr_rsp_class <= c_class;
        pr_rsp_loc <= c_loc;
        pr_rsp_data <= buffer_rdata & {512{c_read}};
    end

endmodule
