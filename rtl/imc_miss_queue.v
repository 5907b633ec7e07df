// Eight outstanding page misses. An entry opens at E4 for a missed page, sends
// its record request, and stores the record when the fill arrives. Filled entries
// are replayed one at a time, and the active entry's fill write rides on its
// oldest waiting line. Once every line of it has been replayed, the active entry
// steps aside to a closing slot for five cycles, by which time its last replay has
// left E4, and the next filled entry becomes active. Each entry keeps the set's
// two tag words, current with every tag write to the set.
module imc_miss_queue (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_mode,

    // E3 join search and E4 open
    input  wire [33:0]   e3_page,
    output wire          e3_join,
    output wire [2:0]    e3_join_id,
    output reg           open_avail,
    output reg  [2:0]    open_id,
    input  wire          e4_open,
    input  wire [33:0]   e4_open_page,
    input  wire [107:0]  e4_open_tags,

    // tag-word writes
    input  wire          tw_valid,
    input  wire [7:0]    tw_set,
    input  wire          tw_macro,
    input  wire [53:0]   tw_word,
    input  wire          e4_write_req,

    // attach of waiting lines without an entry
    input  wire          unattached_any,
    output wire          attach_req,
    output wire [33:0]   attach_page,
    output wire [2:0]    attach_id,

    // metadata request and fill
    output reg           mf_req_valid,
    input  wire          mf_req_ready,
    output reg  [33:0]   mf_req_page,
    input  wire          mf_fill_valid,
    input  wire [33:0]   mf_fill_page,
    input  wire [255:0]  mf_fill_record,
    output wire [33:0]   req_page_check,
    input  wire          req_page_queued,
    input  wire          wt_taken,

    // E0 block of new lines, for each input queue slot
    input  wire [33:0]   slot0_page,
    input  wire [33:0]   slot1_page,
    output wire          slot0_blocked,
    output wire          slot1_blocked,

    // active entry
    output reg           active_valid,
    output wire          active_offer,
    output reg  [2:0]    active_id,
    output reg           active_written,
    output reg  [33:0]   active_page,
    output wire [33:0]   active_page_next,
    output reg  [255:0]  active_record,
    output reg  [107:0]  active_tags,
    input  wire          fill_launched,
    input  wire          replay_read,
    input  wire          replay_read_active,
    input  wire          replay_read_taken,
    output wire          replay_refuse,
    input  wire          active_waiting,
    input  wire          e4_wait_attached,
    input  wire [2:0]    e4_wait_id,
    output wire          replay_phase,
    output wire          entry_free,

    // invalidate
    input  wire [33:0]   inval_page,
    output wire          inval_page_missing
);

    localparam S_FREE   = 3'd0;
    localparam S_REQ    = 3'd1;
    localparam S_SENT   = 3'd2;
    localparam S_FILLED = 3'd3;
    localparam S_ACTIVE = 3'd4;
    localparam S_CLOSE  = 3'd5;

    integer e;

    function [7:0] lowest8;
        input [7:0] bits;
        begin
            lowest8 = bits & (~bits + 8'd1);
        end
    endfunction

    function [2:0] encode8;
        input [7:0] bits;
        begin
            encode8 = {|bits[7:4], |{bits[7:6], bits[3:2]}, |{bits[7], bits[5], bits[3], bits[1]}};
        end
    endfunction

    // Fill input register
    reg         fill_valid_q;
    reg [33:0]  fill_page_q;
    reg [255:0] fill_record_q;

    always @(posedge clk) begin
        if (rst) begin
            fill_valid_q <= 1'b0;
        end else begin
            fill_valid_q <= mf_fill_valid;
        end
    end

    always @(posedge clk) begin
        fill_page_q <= mf_fill_page;
        fill_record_q <= mf_fill_record;
    end

    // Request candidate, registered
    reg       cand_valid;
    reg [2:0] cand_id;

    // Entry views
    wire [33:0]  entry_page [0:7];
    wire [255:0] entry_record [0:7];
    wire [107:0] entry_tags [0:7];
    wire [7:0]   is_free;
    wire [7:0]   is_req;
    wire [7:0]   is_filled;
    wire [7:0]   is_active;
    wire [7:0]   is_closing;
    wire [7:0]   is_written;
    wire [7:0]   set_clash;
    wire [7:0]   set_owner;
    wire [7:0]   attach_pending;
    wire [7:0]   wt_wait;

    wire [7:0] open_bit = {8{e4_open}} & (8'd1 << open_id);
    wire [7:0] attach_bit = lowest8(attach_pending);
    wire [7:0] cand_bit = {8{cand_valid}} & (8'd1 << cand_id);
    wire       req_free = ~mf_req_valid | mf_req_ready;
    wire       cand_live = |(cand_bit & is_req & ~attach_pending);
    wire       req_load = req_free & cand_live & ~req_page_queued;
    wire       req_blocked = cand_live & req_page_queued;
    wire [7:0] active_bit = {8{active_valid}} & (8'd1 << active_id);

    // Hand-over from the active entry to the closing slot
    // A line that goes back to waiting at E4 keeps its entry open: the active
    // entry stays, and a closing entry returns to the filled ones, written.
    reg        offer_turn;
    reg        closing_valid;
    reg  [2:0] closing_id;
    reg  [2:0] closing_age;
    reg  [7:0] clash_q;

    wire [7:0] closing_bit = {8{closing_valid}} & (8'd1 << closing_id);
    wire       reopen = closing_valid & e4_wait_attached & (e4_wait_id == closing_id);
    wire       close = closing_valid & (closing_age == 3'd4) & ~reopen;
    wire       active_held = e4_wait_attached & (e4_wait_id == active_id);
    wire       handover = offer_turn & active_valid & active_written & ~active_waiting & ~active_held & (~closing_valid | close);
    wire [7:0] next_active_bit = lowest8(is_filled & ~clash_q);
    wire       activate = (~active_valid | handover) & (|next_active_bit);

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            reg [2:0]   state;
            reg [33:0]  page;
            reg [255:0] record;
            reg [107:0] tags;
            reg         attach_q;
            reg         wt_wait_q;
            reg         written_q;

            wire fill_match = fill_valid_q & (state == S_SENT) & (page == fill_page_q);
            wire tag_match = tw_valid & (state != S_FREE) & (page[7:0] == tw_set);

            // Tag writes come from the E0 choice, too late for a gate enable, so
            // the gate opens for every cycle in which one may reach this set: a fill
            // of the active entry's set or a write from E4.
            wire tag_write_near = (state != S_FREE) & (e4_write_req | (page[7:0] == active_page[7:0]));

            always @(posedge clk) begin
                if (rst) begin
                    state <= S_FREE;
                    attach_q <= 1'b0;
                    wt_wait_q <= 1'b0;
                    written_q <= 1'b0;
                end else begin
                    if (open_bit[i]) begin
                        state <= S_REQ;
                    end else if (req_load & cand_bit[i]) begin
                        state <= S_SENT;
                    end else if (fill_match) begin
                        state <= S_FILLED;
                    end else if (activate & next_active_bit[i]) begin
                        state <= S_ACTIVE;
                    end else if (handover & active_bit[i]) begin
                        state <= S_CLOSE;
                    end else if (reopen & closing_bit[i]) begin
                        state <= S_FILLED;
                    end else if (close & closing_bit[i]) begin
                        state <= S_FREE;
                    end

                    if (open_bit[i]) begin
                        written_q <= 1'b0;
                    end else if (fill_launched & active_bit[i]) begin
                        written_q <= 1'b1;
                    end

                    if (open_bit[i]) begin
                        attach_q <= unattached_any;
                    end else if (attach_bit[i]) begin
                        attach_q <= 1'b0;
                    end

                    if (open_bit[i] | wt_taken) begin
                        wt_wait_q <= 1'b0;
                    end else if (req_blocked & cand_bit[i]) begin
                        wt_wait_q <= 1'b1;
                    end
                end
            end

            wire clk_page;
            wire clk_record;
            wire clk_tags;

            imc_clock_gate u_gate_page (
                .clk         (clk),
                .enable      (open_bit[i]),
                .test_enable (test_mode),
                .gated_clk   (clk_page)
            );

            imc_clock_gate u_gate_record (
                .clk         (clk),
                .enable      (fill_match),
                .test_enable (test_mode),
                .gated_clk   (clk_record)
            );

            imc_clock_gate u_gate_tags (
                .clk         (clk),
                .enable      (open_bit[i] | tag_write_near),
                .test_enable (test_mode),
                .gated_clk   (clk_tags)
            );

            always @(posedge clk_page) begin
                page <= e4_open_page;
            end

            always @(posedge clk_record) begin
                record <= fill_record_q;
            end

            // A tag write in the cycle of the open is already in the opening copy.
            always @(posedge clk_tags) begin
                if (open_bit[i]) begin
                    tags <= e4_open_tags;
                end else if (tag_match & tw_macro) begin
                    tags[107:54] <= tw_word;
                end else if (tag_match) begin
                    tags[53:0] <= tw_word;
                end
            end

            assign entry_page[i] = page;
            assign entry_record[i] = record;
            assign entry_tags[i] = tags;
            assign is_free[i] = (state == S_FREE);
            assign is_req[i] = (state == S_REQ);
            assign is_filled[i] = (state == S_FILLED);
            assign is_active[i] = (state == S_ACTIVE);
            assign is_closing[i] = (state == S_CLOSE);
            assign is_written[i] = written_q;
            assign attach_pending[i] = attach_q;
            assign wt_wait[i] = wt_wait_q;
        end
    endgenerate

    assign set_owner = is_active | is_closing | (is_filled & is_written);

    // Searches by page
    reg [7:0]   join_bits;
    reg [7:0]   block0_bits;
    reg [7:0]   block1_bits;
    reg [7:0]   inval_bits;
    reg [33:0]  attach_page_r;
    reg [33:0]  cand_page_r;
    reg [33:0]  active_page_r;
    reg [255:0] active_record_r;
    reg [107:0] active_tags_r;

    always @(*) begin
        attach_page_r = 34'd0;
        cand_page_r = 34'd0;
        active_page_r = 34'd0;
        active_record_r = 256'd0;
        active_tags_r = 108'd0;
        for (e = 0; e < 8; e = e + 1) begin
            join_bits[e] = ~is_free[e] & (entry_page[e] == e3_page);
            block0_bits[e] = (is_filled[e] | is_active[e] | is_closing[e]) & (entry_page[e] == slot0_page);
            block1_bits[e] = (is_filled[e] | is_active[e] | is_closing[e]) & (entry_page[e] == slot1_page);
            inval_bits[e] = ~is_free[e] & (entry_page[e] == inval_page);
            attach_page_r = attach_page_r | ({34{attach_bit[e]}} & entry_page[e]);
            cand_page_r = cand_page_r | ({34{cand_bit[e]}} & entry_page[e]);
            active_page_r = active_page_r | ({34{active_bit[e]}} & entry_page[e]);
            active_record_r = active_record_r | ({256{active_bit[e]}} & entry_record[e]);
            active_tags_r = active_tags_r | ({108{active_bit[e]}} & entry_tags[e]);
        end
    end

    assign e3_join = |join_bits;
    assign e3_join_id = encode8(join_bits);
    assign slot0_blocked = |block0_bits;
    assign slot1_blocked = |block1_bits;
    assign inval_page_missing = |inval_bits;
    assign attach_req = |attach_pending;
    assign attach_page = attach_page_r;
    assign attach_id = encode8(attach_bit);
    assign req_page_check = cand_page_r;

    // Active entry, registered
    // The copy is a cycle behind the entry. Its fill write comes at least two
    // cycles after activation, and a tag write to its set (an invalidate) holds
    // fills off for the cycle after it, so the copy is current when it is used.
    assign active_page_next = active_page_r;

    always @(posedge clk) begin
        active_page <= active_page_r;
        active_record <= active_record_r;
        active_tags <= active_tags_r;
    end
    assign replay_phase = |(is_filled | is_active | is_closing);

    // Sets taken by replaying pages
    // A filled entry is not activated while another entry that is active, closing
    // or filled after its write holds a page of the same set, because its fill could
    // take that page's way before the page's last replay. Registered, so it lags
    // one activation, and activations are at least four cycles apart.

    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : clash
            wire [7:0] same_set;
            genvar d;
            for (d = 0; d < 8; d = d + 1) begin : pair
                assign same_set[d] = (c != d) & (entry_page[d][7:0] == entry_page[c][7:0]);
            end
            assign set_clash[c] = |(same_set & set_owner);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            clash_q <= 8'd0;
        end else begin
            clash_q <= set_clash;
        end
    end

    // Offers to the buffer's replay and retry selection
    // Each kind is offered in every other cycle, the two kinds in turn. The buffer
    // registers its candidates from these, and a candidate offered in two cycles
    // running would be selected in the first and leave the second selection empty.
    always @(posedge clk) begin
        if (rst) begin
            offer_turn <= 1'b0;
        end else begin
            offer_turn <= ~offer_turn;
        end
    end

    assign active_offer = active_valid & offer_turn;
    assign entry_free = open_avail & ~offer_turn;

    // Replay order after a lost slot
    // A replay read that does not get its E0 slot (an E4 write, no write-through
    // room, no fill) may have younger lines of its entry read behind it, up to
    // three cycles later. Those reads are dropped before E0, so the lost line,
    // read again, still goes first and a younger line never carries the fill write.
    reg [2:0] lost_q;

    wire lost = replay_read & replay_read_active & ~replay_read_taken & ~replay_refuse;

    always @(posedge clk) begin
        if (rst) begin
            lost_q <= 3'b000;
        end else begin
            lost_q <= {lost_q[1:0], lost};
        end
    end

    assign replay_refuse = |lost_q;

    // Request register
    always @(posedge clk) begin
        if (rst) begin
            mf_req_valid <= 1'b0;
        end else if (req_free) begin
            mf_req_valid <= req_load;
        end
    end

    always @(posedge clk) begin
        if (req_load) begin
            mf_req_page <= cand_page_r;
        end
    end

    // Candidate for the next request, and the entry to open next
    wire [7:0] cand_next = lowest8(is_req & ~attach_pending & ~wt_wait & ~(cand_bit & {8{req_load}}) & ~open_bit);
    wire [7:0] open_next = lowest8(is_free & ~open_bit);

    always @(posedge clk) begin
        if (rst) begin
            cand_valid <= 1'b0;
            cand_id <= 3'd0;
            open_avail <= 1'b0;
            open_id <= 3'd0;
            active_valid <= 1'b0;
            active_id <= 3'd0;
            active_written <= 1'b0;
            closing_valid <= 1'b0;
            closing_id <= 3'd0;
            closing_age <= 3'd0;
        end else begin
            cand_valid <= |cand_next;
            cand_id <= encode8(cand_next);
            open_avail <= |open_next;
            open_id <= encode8(open_next);
            if (activate) begin
                active_valid <= 1'b1;
                active_id <= encode8(next_active_bit);
                active_written <= |(next_active_bit & is_written);
            end else if (handover) begin
                active_valid <= 1'b0;
                active_written <= 1'b0;
            end else if (fill_launched) begin
                active_written <= 1'b1;
            end
            if (handover) begin
                closing_valid <= 1'b1;
                closing_id <= active_id;
                closing_age <= 3'd0;
            end else if (close | reopen) begin
                closing_valid <= 1'b0;
            end else if (closing_valid) begin
                closing_age <= closing_age + 3'd1;
            end
        end
    end

endmodule
