// Metadata pipeline, steps E1 to E4 beside the compressor. E1 reads the four ways
// and selects the hit record, E2 extracts the slot class and sums the slot sizes in
// groups of eight, E3 finishes the sums and decides the placement, and E4 forms the
// location and writes the buffer entry. A record update decided in E3 stands in E4
// for one cycle, where it is forwarded to younger operations of the same page and
// written to the record SRAMs in the next E0 slot. Tag-word writes (fills and
// invalidates) are forwarded into the copies that operations carry for a miss.
module imc_meta_pipe (
    input  wire          clk,
    input  wire          rst,

    // E0 grant
    input  wire          e0_taginit,
    input  wire [7:0]    e0_taginit_row,
    input  wire          e0_write,
    input  wire          e0_line,
    input  wire          e0_fill,
    input  wire          e0_new,
    input  wire          e0_inval,
    input  wire [39:0]   e0_addr,
    input  wire [5:0]    e0_entry,
    input  wire [5:0]    e0_pred,
    input  wire          e0_pred_valid,
    input  wire          e0_read_req,
    input  wire          replay_read,
    input  wire [5:0]    replay_read_entry,

    // active miss entry
    input  wire          active_valid,
    input  wire [33:0]   active_page,
    input  wire [33:0]   active_page_next,
    input  wire [255:0]  active_record,
    input  wire [107:0]  active_tags,
    output wire          fill_ok,
    output wire          fill_e1_hold,

    // invalidate
    input  wire [33:0]   inval_page,
    input  wire          hold_on,
    output wire          inval_page_busy,

    // E0 accounting
    output wire [1:0]    lines_e1_e3,
    output reg           e4_write_req,

    // record and tag SRAMs
    output wire [7:0]    rec_ce,
    output wire [7:0]    rec_we,
    output wire [7:0]    rec_addr,
    output wire [255:0]  rec_wdata,
    input  wire [1023:0] rec_rdata,
    output wire [1:0]    tag_ce,
    output wire [1:0]    tag_we,
    output wire [7:0]    tag_addr,
    output wire [63:0]   tag_wdata,
    input  wire [127:0]  tag_rdata,

    // tag-word write of this cycle
    output wire          tw_valid,
    output wire [7:0]    tw_set,
    output wire          tw_macro,
    output wire [53:0]   tw_word,

    // buffer: new-line commit, predecessor state, freed entries
    output wire          e1_new_valid,
    output wire [5:0]    e1_entry_out,
    input  wire [5:0]    e1_pred,
    input  wire          e1_pred_valid,
    output wire [5:0]    e2_pred_entry,
    input  wire          pred_wait,
    input  wire          pred_attached,
    input  wire [2:0]    pred_miss_id,
    input  wire          pred_retry_spill,
    input  wire          pred_retry_entry,
    input  wire          free0_valid,
    input  wire [5:0]    free0_entry,
    input  wire          free1_valid,
    input  wire [5:0]    free1_entry,

    // compressor
    input  wire [2:0]    e3_class,
    output wire [2:0]    e3_slot_class,
    input  wire [511:0]  e4_slot_data,
    input  wire [511:0]  e4_raw_data,

    // spill table
    output wire [39:0]   e2_search_line,
    input  wire          e2_spill_hit,
    input  wire [36:0]   e2_spill_loc,
    input  wire          can_spill,
    input  wire [36:0]   spill_next_loc,
    output wire          e3_spill_new,
    output wire [39:0]   e3_spill_line,

    // miss queue
    output wire [33:0]   e3_page,
    input  wire          e3_join,
    input  wire [2:0]    e3_join_id,
    input  wire          open_avail,
    input  wire [2:0]    open_id,
    output wire          e4_open,
    output wire [33:0]   e4_open_page,
    output wire [107:0]  e4_open_tags,

    // buffer entry at E4, and the one that reaches E4 next
    output wire          e3_buf_valid,
    output wire [5:0]    e3_buf_entry,
    output wire          e4_buf_valid,
    output wire [5:0]    e4_buf_entry,
    output wire          e4_buf_wait,
    output wire [2:0]    e4_buf_class,
    output wire [36:0]   e4_buf_loc,
    output wire          e4_buf_wt,
    output wire          e4_buf_attached,
    output wire [2:0]    e4_buf_miss_id,
    output wire          e4_buf_retry_spill,
    output wire          e4_buf_retry_entry,
    output wire          e4_buf_held,
    output wire          e4_buf_barrier,
    output wire [511:0]  e4_buf_data,

    // write-through
    input  wire          e4_page_queued,
    output wire          wt_push,
    output wire [33:0]   wt_page,
    output wire [255:0]  wt_record,

    // counters
    output wire          count_miss,
    output wire          count_move,
    output wire          count_spill
);

    localparam D_NONE      = 3'd0;
    localparam D_WAIT_MISS = 3'd1;
    localparam D_WAIT      = 3'd2;
    localparam D_PACKED    = 3'd3;
    localparam D_MOVE_BACK = 3'd4;
    localparam D_OVF       = 3'd5;
    localparam D_GROW      = 3'd6;
    localparam D_SPILL     = 3'd7;

    integer g;
    integer j;
    integer w;

    function [3:0] units;
        input [2:0] class_code;
        begin
            units = (class_code == 3'd7) ? 4'd8 : {1'b0, class_code};
        end
    endfunction

    function [107:0] tags_forward;
        input [107:0] tags;
        input [7:0]   set;
        input         write;
        input [7:0]   write_set;
        input         write_macro;
        input [53:0]  write_word;
        begin
            tags_forward = tags;
            if (write && (set == write_set)) begin
                if (write_macro) begin
                    tags_forward[107:54] = write_word;
                end else begin
                    tags_forward[53:0] = write_word;
                end
            end
        end
    endfunction

    // Stage registers
    reg         e1_line;
    reg         e1_fill;
    reg         e1_new;
    reg         e1_inval;
    reg [39:0]  e1_addr;
    reg [5:0]   e1_entry;
    reg [5:0]   e1_pred_q;
    reg         e1_pred_valid_q;
    reg [1:0]   e1_victim;

    reg         e2_line;
    reg         e2_inval;
    reg [39:0]  e2_addr;
    reg [5:0]   e2_entry;
    reg [5:0]   e2_pred;
    reg         e2_pred_valid;
    reg         e2_hit;
    reg [1:0]   e2_way;
    reg [255:0] e2_record;
    reg [107:0] e2_tags;
    reg         e2_near;
    reg         e2_early;
    reg [27:0]  e2_early_overflow;

    reg         e3_line;
    reg         e3_inval;
    reg [39:0]  e3_addr;
    reg [5:0]   e3_entry;
    reg [5:0]   e3_pred;
    reg         e3_pred_valid;
    reg         e3_hit;
    reg [1:0]   e3_way;
    reg [255:0] e3_record;
    reg [107:0] e3_tags;
    reg [2:0]   e3_s;
    reg [55:0]  e3_group_masked;
    reg [55:0]  e3_group_total;
    reg         e3_near;
    reg         e3_near_line;
    reg         e3_held;
    reg         e3_spill_hit;
    reg [36:0]  e3_spill_loc;

    reg         e4_line;
    reg         e4_inval;
    reg         e4_inval_hit;
    reg [39:0]  e4_addr;
    reg [5:0]   e4_entry;
    reg [2:0]   e4_dec;
    reg         e4_update;
    reg         e4_held;
    reg [1:0]   e4_way;
    reg [255:0] e4_record;
    reg [107:0] e4_tags;
    reg [2:0]   e4_s;
    reg [1:0]   e4_k;
    reg [9:0]   e4_prefix;
    reg [6:0]   e4_ceil8;
    reg [36:0]  e4_spill_loc;
    reg         e4_spill_new;
    reg         e4_join;
    reg [2:0]   e4_join_id;
    reg         e4_bypass;
    reg [2:0]   e4_bypass_id;
    reg         e4_wait_attached;
    reg [2:0]   e4_wait_id;
    reg         e4_wait_spill;
    reg         e4_wait_entry;

    wire [7:0]  e1_set = e1_addr[13:6];
    wire [7:0]  e2_set = e2_addr[13:6];
    wire [7:0]  e3_set = e3_addr[13:6];
    wire [7:0]  e4_set = e4_addr[13:6];
    wire        e1_op = e1_line | e1_inval;
    wire        e2_op = e2_line | e2_inval;
    wire        e3_op = e3_line | e3_inval;
    wire        e4_op = e4_line | e4_inval;

    // Victim for the fill write
    // An operation in E1 has not compared yet and holds every way of its set.
    wire [7:0]  fill_set = active_page[7:0];
    wire [3:0]  e2_way_bit = 4'b0001 << e2_way;
    wire [3:0]  e3_way_bit = 4'b0001 << e3_way;
    wire [3:0]  e4_way_bit = 4'b0001 << e4_way;
    // The page and set compares against the active entry are registered a cycle
    // ahead, from the address each operation has now and the active page it will
    // meet, to keep them out of the fill check in front of the E0 choice.
    reg  [4:1]  active_page_at;
    reg  [4:1]  active_set_at;

    always @(posedge clk) begin
        active_page_at[1] <= (e0_addr[39:6] == active_page_next);
        active_page_at[2] <= (e1_addr[39:6] == active_page_next);
        active_page_at[3] <= (e2_addr[39:6] == active_page_next);
        active_page_at[4] <= (e3_addr[39:6] == active_page_next);
        active_set_at[1] <= (e0_addr[13:6] == active_page_next[7:0]);
        active_set_at[2] <= (e1_addr[13:6] == active_page_next[7:0]);
        active_set_at[3] <= (e2_addr[13:6] == active_page_next[7:0]);
        active_set_at[4] <= (e3_addr[13:6] == active_page_next[7:0]);
    end

    wire [3:0]  held = ({4{e1_op & active_set_at[1]}})
                     | ({4{e2_op & e2_hit & active_set_at[2]}} & e2_way_bit)
                     | ({4{e3_op & e3_hit & active_set_at[3]}} & e3_way_bit)
                     | ({4{e4_op & (e4_update | e4_inval_hit) & active_set_at[4]}} & e4_way_bit);
    wire [3:0]  way_valid = {active_tags[107], active_tags[80], active_tags[53], active_tags[26]};
    wire [3:0]  way_free = ~held;
    wire [3:0]  way_empty = way_free & ~way_valid;

    reg  [15:0] lfsr;
    reg  [1:0]  victim;
    reg  [3:0]  rotated;
    reg  [1:0]  rotated_pick;

    always @(posedge clk) begin
        if (rst) begin
            lfsr <= 16'hACE1;
        end else begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    end

    always @(*) begin
        rotated = (way_free >> lfsr[1:0]) | (way_free << (3'd4 - {1'b0, lfsr[1:0]}));
        if (rotated[0]) begin
            rotated_pick = 2'd0;
        end else if (rotated[1]) begin
            rotated_pick = 2'd1;
        end else if (rotated[2]) begin
            rotated_pick = 2'd2;
        end else begin
            rotated_pick = 2'd3;
        end
        if (way_empty[0]) begin
            victim = 2'd0;
        end else if (way_empty[1]) begin
            victim = 2'd1;
        end else if (way_empty[2]) begin
            victim = 2'd2;
        end else if (way_empty[3]) begin
            victim = 2'd3;
        end else begin
            victim = rotated_pick + lfsr[1:0];
        end
    end

    wire e1_active = e1_op & active_page_at[1];
    wire e2_active = e2_op & active_page_at[2];
    wire e3_active = e3_op & active_page_at[3];
    wire e4_active = e4_op & active_page_at[4];

    wire active_page_busy = e1_active | e2_active | e3_active | e4_active;

    assign fill_ok = active_valid & ~active_page_busy & (|way_free);
    assign fill_e1_hold = e1_op & active_set_at[1];

    assign inval_page_busy = (e1_op & (e1_addr[39:6] == inval_page))
                           | (e2_op & (e2_addr[39:6] == inval_page))
                           | (e3_op & (e3_addr[39:6] == inval_page))
                           | (e4_op & (e4_addr[39:6] == inval_page));

    assign lines_e1_e3 = {1'b0, e1_line} + {1'b0, e2_line} + {1'b0, e3_line};

    // Tag words written this cycle
    wire [53:0] fill_base_word = victim[1] ? active_tags[107:54] : active_tags[53:0];
    wire [26:0] fill_field = {1'b1, active_page[33:8]};
    wire [53:0] fill_word = victim[0] ? {fill_field, fill_base_word[26:0]} : {fill_base_word[53:27], fill_field};
    wire [53:0] e4_base_word = e4_way[1] ? e4_tags[107:54] : e4_tags[53:0];
    wire [53:0] e4_inval_word = e4_way[0] ? {1'b0, e4_base_word[52:0]} : {e4_base_word[53:27], 1'b0, e4_base_word[25:0]};
    wire        e4_tag_write = e0_write & e4_inval_hit;

    assign tw_valid = e0_fill | e4_tag_write;
    assign tw_set = e0_write ? e4_set : fill_set;
    assign tw_macro = e0_write ? e4_way[1] : victim[1];
    assign tw_word = e0_write ? e4_inval_word : fill_word;

    // SRAM controls in E0
    wire [3:0] victim_bit = 4'b0001 << victim;
    wire [3:0] rec_write_way = ({4{e0_fill}} & victim_bit) | ({4{e0_write & e4_update}} & e4_way_bit);

    assign rec_addr = e0_write ? e4_set : e0_addr[13:6];
    assign rec_we = {rec_write_way[3], rec_write_way[3], rec_write_way[2], rec_write_way[2],
                     rec_write_way[1], rec_write_way[1], rec_write_way[0], rec_write_way[0]};
    // A read that is not granted is harmless, so the enables follow the requests.
    assign rec_ce = {8{e0_read_req}} | rec_we;
    assign rec_wdata = e0_write ? e4_record : active_record;

    wire [1:0] tag_write_macro = ({2{e0_fill}} & (victim[1] ? 2'b10 : 2'b01))
                               | ({2{e4_tag_write}} & (e4_way[1] ? 2'b10 : 2'b01));

    assign tag_addr = e0_taginit ? e0_taginit_row : rec_addr;
    assign tag_we = {2{e0_taginit}} | tag_write_macro;
    assign tag_ce = {2{e0_read_req}} | tag_we;
    assign tag_wdata = e0_taginit ? 64'd0 : {10'd0, tw_word};

    // E0 to E1
    always @(posedge clk) begin
        if (rst) begin
            e1_line <= 1'b0;
            e1_inval <= 1'b0;
        end else begin
            e1_line <= e0_line;
            e1_inval <= e0_inval;
        end
    end

    always @(posedge clk) begin
        e1_fill <= e0_fill;
        e1_new <= e0_new;
        e1_addr <= e0_addr;
        e1_entry <= e0_entry;
        e1_pred_q <= e0_pred;
        e1_pred_valid_q <= e0_pred_valid;
        e1_victim <= victim;
    end

    assign e1_new_valid = e1_line & e1_new;
    assign e1_entry_out = e1_entry;

    // E1: tag compare and way select
    wire        e1_lookup = (e1_line & ~e1_fill) | e1_inval;
    wire [25:0] e1_tag = e1_addr[39:14];
    wire [26:0] tag_field0 = tag_rdata[26:0];
    wire [26:0] tag_field1 = tag_rdata[53:27];
    wire [26:0] tag_field2 = tag_rdata[90:64];
    wire [26:0] tag_field3 = tag_rdata[117:91];
    wire [3:0]  e1_match;

    assign e1_match[0] = e1_lookup & tag_field0[26] & (tag_field0[25:0] == e1_tag);
    assign e1_match[1] = e1_lookup & tag_field1[26] & (tag_field1[25:0] == e1_tag);
    assign e1_match[2] = e1_lookup & tag_field2[26] & (tag_field2[25:0] == e1_tag);
    assign e1_match[3] = e1_lookup & tag_field3[26] & (tag_field3[25:0] == e1_tag);

    wire       e1_fill_op = e1_line & e1_fill;
    wire       e1_hit = e1_fill_op | (|e1_match);
    wire [1:0] e1_way = e1_fill_op ? e1_victim : {e1_match[3] | e1_match[2], e1_match[3] | e1_match[1]};

    reg [255:0] e1_selected;

    always @(*) begin
        e1_selected = 256'd0;
        for (w = 0; w < 4; w = w + 1) begin
            e1_selected = e1_selected | ({256{e1_match[w]}} & rec_rdata[256*w +: 256]);
        end
    end

    // The fill operation selects no way, so its record can be ORed in. The update
    // standing in E4 is registered beside the record and merged in E2, to keep the
    // lookup cycle free of the forwarding multiplexer.
    wire         e1_forward = e4_update & (e1_addr[39:6] == e4_addr[39:6]);
    wire [255:0] e1_record = e1_selected | ({256{e1_fill_op}} & active_record);
    wire [107:0] e1_tags = tags_forward({tag_rdata[117:64], tag_rdata[53:0]}, e1_set, tw_valid, tw_set, tw_macro, tw_word);

    wire [5:0]   e1_pred_next = e1_new ? e1_pred : e1_pred_q;
    wire         e1_pred_valid_next = e1_new ? e1_pred_valid : e1_pred_valid_q;

    // E1 to E2
    always @(posedge clk) begin
        if (rst) begin
            e2_line <= 1'b0;
            e2_inval <= 1'b0;
        end else begin
            e2_line <= e1_line;
            e2_inval <= e1_inval;
        end
    end

    always @(posedge clk) begin
        e2_addr <= e1_addr;
        e2_entry <= e1_entry;
        e2_pred <= e1_pred_next;
        e2_pred_valid <= e1_pred_valid_next
                         & ~(free0_valid & (free0_entry == e1_pred_next))
                         & ~(free1_valid & (free1_entry == e1_pred_next));
        e2_hit <= e1_hit;
        e2_way <= e1_way;
        e2_record <= e1_record;
        e2_tags <= e1_tags;
        e2_near <= e3_op & (e1_addr[39:6] == e3_addr[39:6]);
        e2_early <= e1_forward;
        e2_early_overflow <= e4_record[253:226];
    end

    // E2: slot class and group sums
    wire [5:0]   e2_index = e2_addr[5:0];
    wire [27:0]  e2_overflow_early = e2_early ? e2_early_overflow : e2_record[253:226];
    wire [27:0]  e2_overflow = (e2_near & e4_update) ? e4_record[253:226] : e2_overflow_early;
    wire [255:0] e2_record_fwd = {e2_record[255:254], e2_overflow, e2_record[225:0]};
    wire [2:0]   e2_class_at = e2_record[3*e2_index +: 3];
    wire [2:0]   e2_s = (e2_hit & e2_line) ? e2_class_at : 3'd7;

    // Units of each slot, and the same masked to the slots before line i
    reg [255:0] slot_units;
    reg [255:0] slot_units_before;

    always @(*) begin
        for (j = 0; j < 64; j = j + 1) begin
            slot_units[4*j +: 4] = units(e2_record[3*j +: 3]);
            slot_units_before[4*j +: 4] = (j < e2_index) ? units(e2_record[3*j +: 3]) : 4'd0;
        end
    end

    // Group sums of eight slots, as balanced adder trees
    reg [55:0] group_masked;
    reg [55:0] group_total;

    always @(*) begin
        for (g = 0; g < 8; g = g + 1) begin
            group_total[7*g +: 7] = (({3'd0, slot_units[32*g +: 4]} + {3'd0, slot_units[32*g+4 +: 4]})
                                   + ({3'd0, slot_units[32*g+8 +: 4]} + {3'd0, slot_units[32*g+12 +: 4]}))
                                  + (({3'd0, slot_units[32*g+16 +: 4]} + {3'd0, slot_units[32*g+20 +: 4]})
                                   + ({3'd0, slot_units[32*g+24 +: 4]} + {3'd0, slot_units[32*g+28 +: 4]}));
            group_masked[7*g +: 7] = (({3'd0, slot_units_before[32*g +: 4]} + {3'd0, slot_units_before[32*g+4 +: 4]})
                                    + ({3'd0, slot_units_before[32*g+8 +: 4]} + {3'd0, slot_units_before[32*g+12 +: 4]}))
                                   + (({3'd0, slot_units_before[32*g+16 +: 4]} + {3'd0, slot_units_before[32*g+20 +: 4]})
                                    + ({3'd0, slot_units_before[32*g+24 +: 4]} + {3'd0, slot_units_before[32*g+28 +: 4]}));
        end
    end

    assign e2_search_line = e2_addr;

    // E2 to E3
    always @(posedge clk) begin
        if (rst) begin
            e3_line <= 1'b0;
            e3_inval <= 1'b0;
        end else begin
            e3_line <= e2_line;
            e3_inval <= e2_inval;
        end
    end

    always @(posedge clk) begin
        e3_addr <= e2_addr;
        e3_entry <= e2_entry;
        e3_pred <= e2_pred;
        e3_pred_valid <= e2_pred_valid
                         & ~(free0_valid & (free0_entry == e2_pred))
                         & ~(free1_valid & (free1_entry == e2_pred));
        e3_hit <= e2_hit;
        e3_way <= e2_way;
        e3_record <= e2_record_fwd;
        e3_tags <= tags_forward(e2_tags, e2_set, tw_valid, tw_set, tw_macro, tw_word);
        e3_s <= e2_s;
        e3_group_masked <= group_masked;
        e3_group_total <= group_total;
        e3_near <= e3_op & (e2_addr[39:6] == e3_addr[39:6]);
        e3_near_line <= e3_line & (e2_addr == e3_addr);
        e3_held <= hold_on & (e2_addr[39:6] == inval_page);
        e3_spill_hit <= e2_spill_hit;
        e3_spill_loc <= e2_spill_loc;
    end

    assign e3_slot_class = e3_s;
    assign e3_page = e3_addr[39:6];

    // E3: final sums, as balanced adder trees
    function [9:0] sum8;
        input [55:0] groups;
        begin
            sum8 = (({3'd0, groups[6:0]} + {3'd0, groups[13:7]}) + ({3'd0, groups[20:14]} + {3'd0, groups[27:21]}))
                 + (({3'd0, groups[34:28]} + {3'd0, groups[41:35]}) + ({3'd0, groups[48:42]} + {3'd0, groups[55:49]}));
        end
    endfunction

    wire [9:0] prefix = sum8(e3_group_masked);
    wire [9:0] total_round = sum8(e3_group_total) + 10'd7;

    // E3: overflow entries, forwarded from E4
    wire        e3_use_e4 = e3_near & e4_update;
    wire [27:0] e3_overflow = e3_use_e4 ? e4_record[253:226] : e3_record[253:226];
    wire [5:0]  e3_index = e3_addr[5:0];
    wire [3:0]  named;
    wire [3:0]  entry_free;

    assign named[0] = e3_overflow[6] & (e3_overflow[5:0] == e3_index);
    assign named[1] = e3_overflow[13] & (e3_overflow[12:7] == e3_index);
    assign named[2] = e3_overflow[20] & (e3_overflow[19:14] == e3_index);
    assign named[3] = e3_overflow[27] & (e3_overflow[26:21] == e3_index);
    assign entry_free = ~{e3_overflow[27], e3_overflow[20], e3_overflow[13], e3_overflow[6]};

    wire [1:0] named_k = named[0] ? 2'd0 : (named[1] ? 2'd1 : (named[2] ? 2'd2 : 2'd3));
    wire [1:0] free_k = entry_free[0] ? 2'd0 : (entry_free[1] ? 2'd1 : (entry_free[2] ? 2'd2 : 2'd3));

    // E3: an older write of the line that is still waiting keeps this one behind it
    // A replay read of it counts as behind whether or not it takes its E0 slot.
    wire e4_is_wait = e4_line & ((e4_dec == D_WAIT) | (e4_dec == D_WAIT_MISS));
    wire pred_behind_e4 = e4_is_wait & (e4_entry == e3_pred);
    wire pred_behind_pipe = (e2_line & (e2_entry == e3_pred))
                          | (e1_line & (e1_entry == e3_pred))
                          | (replay_read & (replay_read_entry == e3_pred));
    wire behind = e3_pred_valid & (pred_wait | pred_behind_pipe | pred_behind_e4);

    wire       e4_attached_now = e4_join | e4_bypass | open_avail;
    wire [2:0] e4_id_now = e4_join ? e4_join_id : (e4_bypass ? e4_bypass_id : open_id);
    wire       e4_flag_attached = (e4_dec == D_WAIT_MISS) ? e4_attached_now : e4_wait_attached;
    wire [2:0] e4_flag_id = (e4_dec == D_WAIT_MISS) ? e4_id_now : e4_wait_id;
    wire       e4_flag_spill = (e4_dec == D_WAIT_MISS) ? 1'b0 : e4_wait_spill;
    wire       e4_flag_entry = (e4_dec == D_WAIT_MISS) ? ~e4_attached_now : e4_wait_entry;

    wire       inherit_attached = pred_behind_e4 ? e4_flag_attached : pred_attached;
    wire [2:0] inherit_id = pred_behind_e4 ? e4_flag_id : pred_miss_id;
    wire       inherit_spill = pred_behind_e4 ? e4_flag_spill : pred_retry_spill;
    wire       inherit_entry_raw = pred_behind_e4 ? e4_flag_entry : pred_retry_entry;
    wire       inherit_entry = inherit_entry_raw | ~(inherit_attached | inherit_spill | inherit_entry_raw);

    // E3: placement decision
    wire e3_spill_bypass = e3_near_line & e4_line & (e4_dec == D_SPILL);
    wire spill_hit = e3_spill_hit | e3_spill_bypass;
    wire fits = (e3_class <= e3_s);

    reg [2:0] decision;
    reg [1:0] decision_k;

    always @(*) begin
        decision_k = free_k;
        if (~e3_line) begin
            decision = D_NONE;
        end else if (e3_held) begin
            decision = D_WAIT;
        end else if (~e3_hit) begin
            decision = D_WAIT_MISS;
        end else if (behind) begin
            decision = D_WAIT;
        end else if (|named) begin
            decision = fits ? D_MOVE_BACK : D_OVF;
            decision_k = named_k;
        end else if (spill_hit) begin
            decision = D_SPILL;
        end else if (fits) begin
            decision = D_PACKED;
        end else if (|entry_free) begin
            decision = D_GROW;
        end else if (can_spill) begin
            decision = D_SPILL;
        end else begin
            decision = D_WAIT;
        end
    end

    wire        update = (decision == D_GROW) | (decision == D_MOVE_BACK);
    reg  [27:0] overflow_next;

    integer entry;

    // one constant slice per entry, since a variable part-select here was
    // written out wrongly by the mutation tool's netlist path
    always @(*) begin
        overflow_next = e3_overflow;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (decision_k == entry) begin
                if (decision == D_GROW) begin
                    overflow_next[7*entry +: 7] = {1'b1, e3_index};
                end else if (decision == D_MOVE_BACK) begin
                    overflow_next[7*entry + 6] = 1'b0;
                end
            end
        end
    end

    wire [255:0] e3_record_next = {e3_record[255:254], overflow_next, e3_record[225:0]};
    wire         behind_wait = (decision == D_WAIT) & behind;

    assign e3_spill_new = (decision == D_SPILL) & ~spill_hit;
    assign e3_spill_line = e3_addr;
    assign e2_pred_entry = e2_pred;

    // E3 to E4
    always @(posedge clk) begin
        if (rst) begin
            e4_line <= 1'b0;
            e4_inval <= 1'b0;
            e4_inval_hit <= 1'b0;
            e4_update <= 1'b0;
            e4_write_req <= 1'b0;
            e4_dec <= D_NONE;
        end else begin
            e4_line <= e3_line;
            e4_inval <= e3_inval;
            e4_inval_hit <= e3_inval & e3_hit;
            e4_update <= update;
            e4_write_req <= update | (e3_inval & e3_hit);
            e4_dec <= decision;
        end
    end

    always @(posedge clk) begin
        e4_addr <= e3_addr;
        e4_entry <= e3_entry;
        e4_way <= e3_way;
        e4_record <= e3_record_next;
        e4_tags <= tags_forward(e3_tags, e3_set, tw_valid, tw_set, tw_macro, tw_word);
        e4_s <= e3_s;
        e4_k <= decision_k;
        e4_prefix <= prefix;
        e4_ceil8 <= total_round[9:3];
        e4_spill_loc <= e3_spill_bypass ? e4_spill_loc : (e3_spill_hit ? e3_spill_loc : spill_next_loc);
        e4_spill_new <= e3_spill_new;
        e4_join <= e3_join;
        e4_join_id <= e3_join_id;
        e4_bypass <= e3_near & e4_open;
        e4_bypass_id <= open_id;
        e4_wait_attached <= ~e3_held & behind_wait & inherit_attached;
        e4_wait_id <= inherit_id;
        e4_wait_spill <= ~e3_held & (~behind_wait | inherit_spill);
        e4_wait_entry <= e3_held | (behind_wait & inherit_entry);
        e4_held <= e3_held;
    end

    // E4: location
    wire [33:0] e4_base = e4_record[225:192];
    wire [33:0] packed_line = e4_base + {27'd0, e4_prefix[9:3]};
    wire [33:0] overflow_line = e4_base + {27'd0, e4_ceil8} + {32'd0, e4_k};
    wire        e4_packed = (e4_dec == D_PACKED) | (e4_dec == D_MOVE_BACK);
    wire        e4_raw_place = (e4_dec == D_OVF) | (e4_dec == D_GROW);
    wire        e4_wait = (e4_dec == D_WAIT) | (e4_dec == D_WAIT_MISS);

    reg [36:0] e4_loc;

    always @(*) begin
        if (e4_packed) begin
            e4_loc = {packed_line, e4_prefix[2:0]};
        end else if (e4_raw_place) begin
            e4_loc = {overflow_line, 3'd0};
        end else if (e4_dec == D_SPILL) begin
            e4_loc = e4_spill_loc;
        end else begin
            e4_loc = 37'd0;
        end
    end

    // E4: miss entry
    wire [107:0] e4_tags_now = tags_forward(e4_tags, e4_set, tw_valid, tw_set, tw_macro, tw_word);

    assign e4_open = e4_line & (e4_dec == D_WAIT_MISS) & ~e4_join & ~e4_bypass & open_avail;
    assign e4_open_page = e4_addr[39:6];
    assign e4_open_tags = e4_tags_now;

    // E4: buffer entry
    assign e3_buf_valid = e3_line;
    assign e3_buf_entry = e3_entry;
    assign e4_buf_valid = e4_line;
    assign e4_buf_entry = e4_entry;
    assign e4_buf_wait = e4_wait;
    assign e4_buf_class = e4_packed ? e4_s : 3'd7;
    assign e4_buf_loc = e4_loc;
    assign e4_buf_wt = e4_update;
    assign e4_buf_attached = e4_flag_attached;
    assign e4_buf_miss_id = e4_flag_id;
    assign e4_buf_retry_spill = e4_flag_spill;
    assign e4_buf_retry_entry = e4_flag_entry;
    assign e4_buf_held = e4_line & e4_held;
    assign e4_buf_data = e4_packed ? e4_slot_data : e4_raw_data;

    // A line written into an overflow slot while a write-through of its page is
    // queued waits for that write-through, because memory may still name another
    // line in the slot until then.
    assign e4_buf_barrier = e4_raw_place & e4_page_queued;

    assign wt_push = e4_line & e4_update;
    assign wt_page = e4_addr[39:6];
    assign wt_record = e4_record;

    assign count_miss = e4_line & (e4_dec == D_WAIT_MISS);
    assign count_move = e4_line & e4_update;
    assign count_spill = e4_line & e4_spill_new;

endmodule
