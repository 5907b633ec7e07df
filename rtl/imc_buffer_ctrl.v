// In-flight buffer control. Each entry holds a line address, a state, the stored
// form's class and location, the link to an older entry of the same line and the
// flags of a waiting line, and an age matrix orders the entries by acceptance. The
// drain, replays and probes share the read port. Candidates are registered in one
// cycle, the oldest is selected in the next and its read issues in the cycle after,
// and every entry in those two steps is masked from a second selection. Entries of
// class 0 have nothing to read and complete on their own path beside the port.
module imc_buffer_ctrl #(
    parameter DEPTH = 48
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             test_mode,

    // allocation
    output reg              alloc_valid,
    output reg  [5:0]       alloc_entry,
    output wire [6:0]       free_count,
    output reg  [6:0]       used_count,
    output wire             empty,
    input  wire             alloc_take,
    input  wire [39:0]      alloc_addr,

    // eviction-side line search, taken over by a miss-entry attach
    input  wire [39:0]      evict_addr,
    input  wire             attach_req,
    input  wire [33:0]      attach_page,
    input  wire [2:0]       attach_id,

    // page hold
    input  wire             hold_on,
    input  wire             hold_search,
    input  wire [33:0]      hold_page,
    input  wire             hold_release,
    output wire             hold_busy,

    // new-line commit in E1
    input  wire             e1_new_valid,
    input  wire [5:0]       e1_entry,
    output wire [5:0]       e1_pred,
    output wire             e1_pred_valid,

    // predecessor state for E3, looked up in E2
    input  wire [5:0]       e2_pred,
    output reg              pred_wait,
    output reg              pred_attached,
    output reg  [2:0]       pred_miss_id,
    output reg              pred_retry_spill,
    output reg              pred_retry_entry,

    // entries freed this cycle
    output wire             free0_valid,
    output wire [5:0]       free0_entry,
    output wire             free1_valid,
    output wire [5:0]       free1_entry,

    // replay launch and E4 write
    input  wire             replay_taken,
    input  wire             e3_valid,
    input  wire [5:0]       e3_entry,
    input  wire             e4_valid,
    input  wire [5:0]       e4_entry,
    input  wire             e4_wait,
    input  wire [2:0]       e4_class,
    input  wire [36:0]      e4_loc,
    input  wire             e4_wt,
    input  wire             e4_attached,
    input  wire [2:0]       e4_miss_id,
    input  wire             e4_retry_spill,
    input  wire             e4_retry_entry,
    input  wire             e4_held,
    input  wire             e4_barrier,
    input  wire [3:0]       wt_pushed,
    input  wire [3:0]       wt_sent,
    input  wire [511:0]     e4_data,

    // miss queue and spill state
    input  wire             active_valid,
    input  wire             active_offer,
    input  wire [2:0]       active_id,
    input  wire             active_written,
    input  wire             retry_block,
    input  wire             can_spill,
    input  wire             entry_free,
    output wire             active_waiting,
    output wire             unattached_any,

    // probe search and lookup
    input  wire [39:0]      probe_addr,
    output wire [DEPTH-1:0] probe_match,
    output wire [DEPTH-1:0] newest,
    input  wire [DEPTH-1:0] probe_pick,
    output wire [2:0]       pick_state,
    output wire [2:0]       pick_class,
    output wire [36:0]      pick_loc,
    output wire             pick_replay,
    input  wire [DEPTH-1:0] probe_lock,
    input  wire             probe_read_req,
    input  wire [5:0]       probe_read_entry,
    output wire             probe_read_grant,

    // drain
    input  wire             drain_slot_ok,
    output reg              rd_drain,
    output reg  [5:0]       rd_entry,
    output reg  [36:0]      rd_loc,
    output reg  [2:0]       rd_class,
    input  wire             drain_loaded,
    output wire             zero_done,
    output wire [5:0]       zero_entry,
    input  wire             dw_done,
    input  wire [5:0]       dw_done_entry,
    input  wire             wt_done,
    input  wire [5:0]       wt_done_entry,

    // replay read data stage
    output reg              rd_replay,
    output wire [15:0]      rd_replay_slice,
    output reg              rd_fill,
    output reg              rd_active,
    output reg  [39:0]      rd_addr,
    output wire [5:0]       rd_pred,
    output wire             rd_pred_valid,

    // buffer SRAM ports
    output wire             buf_wen,
    output wire [5:0]       buf_waddr,
    output wire [511:0]     buf_wdata,
    output wire             buf_ren,
    output wire [5:0]       buf_raddr
);

    localparam ST_FREE    = 3'd0;
    localparam ST_PIPE    = 3'd1;
    localparam ST_WAIT    = 3'd2;
    localparam ST_READY   = 3'd3;
    localparam ST_OUT     = 3'd4;
    localparam ST_WRITTEN = 3'd5;
    localparam ST_DONE    = 3'd6;

    localparam K_DRAIN  = 2'd1;
    localparam K_REPLAY = 2'd2;
    localparam K_RETRY  = 2'd3;

    localparam [6:0] DRAIN_LEVEL = DEPTH - 8;

    integer n;
    integer m;

    function [DEPTH-1:0] decode;
        input [5:0] index;
        begin
            decode = {{(DEPTH-1){1'b0}}, 1'b1} << index;
        end
    endfunction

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

    function [DEPTH-1:0] lowest;
        input [DEPTH-1:0] bits;
        begin
            lowest = bits & (~bits + {{(DEPTH-1){1'b0}}, 1'b1});
        end
    endfunction

    function [DEPTH-1:0] reverse;
        input [DEPTH-1:0] bits;
        integer b;
        begin
            for (b = 0; b < DEPTH; b = b + 1) begin
                reverse[b] = bits[DEPTH-1-b];
            end
        end
    endfunction

    // Entry fields
    wire [2:0]       entry_state [0:DEPTH-1];
    wire [39:0]      entry_addr [0:DEPTH-1];
    wire [2:0]       entry_class [0:DEPTH-1];
    wire [36:0]      entry_loc [0:DEPTH-1];
    wire [5:0]       entry_pred [0:DEPTH-1];
    wire [2:0]       entry_miss_id [0:DEPTH-1];
    wire [DEPTH-1:0] is_free;
    wire [DEPTH-1:0] is_pipe;
    wire [DEPTH-1:0] is_wait;
    wire [DEPTH-1:0] is_ready;
    wire [DEPTH-1:0] is_done;
    wire [DEPTH-1:0] pred_valid;
    wire [DEPTH-1:0] barrier;
    wire [DEPTH-1:0] tail;
    wire [DEPTH-1:0] attached;
    wire [DEPTH-1:0] retry_spill;
    wire [DEPTH-1:0] retry_entry;
    wire [DEPTH-1:0] held;
    wire [DEPTH-1:0] is_sending;
    wire [DEPTH-1:0] zero_class;
    wire [DEPTH-1:0] of_active;

    // Registered selection pipeline
    reg  [DEPTH-1:0] cand_drain;
    reg  [DEPTH-1:0] cand_replay;
    reg  [DEPTH-1:0] cand_retry;
    reg  [DEPTH-1:0] sel_bits;
    reg              sel_valid;
    reg  [1:0]       sel_kind;
    reg              sel_fill;
    reg              sel_forced;
    reg  [DEPTH-1:0] rd_bits;
    reg              rd_pred_valid_q;
    reg  [5:0]       rd_pred_q;
    reg  [DEPTH-1:0] pipe_seen;
    reg  [4:0]       wait_count;
    reg              forced;
    reg  [DEPTH-1:0] zero_pick;
    reg  [DEPTH-1:0] unloaded;
    reg              any_unloaded;

    // Eviction-side search results
    reg  [DEPTH-1:0] evict_line_q;
    reg  [DEPTH-1:0] attach_match_q;
    reg              attach_valid_q;
    reg  [2:0]       attach_id_q;
    reg              hold_valid_q;
    reg  [DEPTH-1:0] hold_left;

    // Events of this cycle
    reg  [DEPTH-1:0] alloc_hot;
    wire [DEPTH-1:0] alloc_bit = alloc_hot & {DEPTH{alloc_take}};
    wire [DEPTH-1:0] commit_bit = decode(e1_entry) & {DEPTH{e1_new_valid}};
    reg  [DEPTH-1:0] e4_bit;
    wire [DEPTH-1:0] replay_bit = rd_bits & {DEPTH{rd_replay & replay_taken}};
    wire [DEPTH-1:0] loaded_bit = rd_bits & {DEPTH{rd_drain & drain_loaded}};
    wire [DEPTH-1:0] zero_bit;
    wire [DEPTH-1:0] dw_done_bit = decode(dw_done_entry) & {DEPTH{dw_done}};
    wire [DEPTH-1:0] wt_done_bit = decode(wt_done_entry) & {DEPTH{wt_done}};
    wire [DEPTH-1:0] attach_bit = attach_match_q & is_wait & ~attached & retry_entry & ~held & {DEPTH{attach_valid_q}};
    wire [DEPTH-1:0] hold_bit = attach_match_q & is_wait & {DEPTH{hold_valid_q}};

    // The E4 entry is decoded a cycle ahead, so that the stored-form gates take
    // their enables straight from a register.
    always @(posedge clk) begin
        if (rst) begin
            e4_bit <= {DEPTH{1'b0}};
        end else begin
            e4_bit <= decode(e3_entry) & {DEPTH{e3_valid}};
        end
    end

    // Free ports
    wire [DEPTH-1:0] freeable = is_done & ~probe_lock;
    wire [DEPTH-1:0] free0_bit = lowest(freeable);
    wire [DEPTH-1:0] free1_bit = reverse(lowest(reverse(freeable))) & ~free0_bit;
    wire [DEPTH-1:0] free_bit = free0_bit | free1_bit;

    assign free0_valid = |free0_bit;
    assign free0_entry = encode(free0_bit);
    assign free1_valid = |free1_bit;
    assign free1_entry = encode(free1_bit);

    // Predecessor of a new line: the newest live entry of the line
    wire [DEPTH-1:0] commit_pred_bit = evict_line_q & tail & ~is_free & ~free_bit & ~commit_bit & {DEPTH{e1_new_valid}};

    assign e1_pred = encode(commit_pred_bit);
    assign e1_pred_valid = |commit_pred_bit;

    // Entries
    genvar i;
    genvar k;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            reg [2:0]  state;
            reg [39:0] addr;
            reg [2:0]  class_code;
            reg [36:0] loc;
            reg [5:0]  pred;
            reg        pred_ok;
            reg        tail_q;
            reg        wt_pending;
            reg        attached_q;
            reg [2:0]  miss_id;
            reg        retry_spill_q;
            reg        retry_entry_q;
            reg        held_q;
            reg        barrier_q;
            reg [3:0]  barrier_seq;

            wire pred_freed = (free0_valid & (free0_entry == pred)) | (free1_valid & (free1_entry == pred));

            always @(posedge clk) begin
                if (rst) begin
                    state <= ST_FREE;
                    pred_ok <= 1'b0;
                    tail_q <= 1'b0;
                    wt_pending <= 1'b0;
                    attached_q <= 1'b0;
                    retry_spill_q <= 1'b0;
                    retry_entry_q <= 1'b0;
                    held_q <= 1'b0;
                    barrier_q <= 1'b0;
                end else begin
                    // write barrier, cleared when every earlier write-through is out
                    if (e4_bit[i]) begin
                        barrier_q <= e4_barrier;
                    end else if (wt_sent == barrier_seq) begin
                        barrier_q <= 1'b0;
                    end

                    // state
                    // An accepted write-through comes late in the cycle, so it is
                    // tested first. It only meets an entry in the written state,
                    // which no other event here touches.
                    if (wt_done_bit[i]) begin
                        state <= ST_DONE;
                    end else if (alloc_bit[i] | replay_bit[i]) begin
                        state <= ST_PIPE;
                    end else if (e4_bit[i]) begin
                        state <= e4_wait ? ST_WAIT : ST_READY;
                    end else if (loaded_bit[i]) begin
                        state <= ST_OUT;
                    end else if (zero_bit[i] | dw_done_bit[i]) begin
                        state <= wt_pending ? ST_WRITTEN : ST_DONE;
                    end else if (free_bit[i]) begin
                        state <= ST_FREE;
                    end

                    // write-through link
                    if (wt_done_bit[i] | alloc_bit[i]) begin
                        wt_pending <= 1'b0;
                    end else if (e4_bit[i]) begin
                        wt_pending <= e4_wt;
                    end

                    // same-line order
                    if (alloc_bit[i] | free_bit[i]) begin
                        tail_q <= 1'b0;
                    end else if (commit_bit[i]) begin
                        tail_q <= 1'b1;
                    end else if (commit_pred_bit[i]) begin
                        tail_q <= 1'b0;
                    end

                    if (alloc_bit[i]) begin
                        pred_ok <= 1'b0;
                    end else if (commit_bit[i]) begin
                        pred_ok <= e1_pred_valid;
                    end else if (pred_freed) begin
                        pred_ok <= 1'b0;
                    end

                    // waiting flags
                    if (alloc_bit[i]) begin
                        attached_q <= 1'b0;
                        retry_spill_q <= 1'b0;
                        retry_entry_q <= 1'b0;
                    end else if (e4_bit[i]) begin
                        attached_q <= e4_wait & e4_attached;
                        retry_spill_q <= e4_wait & e4_retry_spill;
                        retry_entry_q <= e4_wait & e4_retry_entry;
                    end else if (hold_bit[i]) begin
                        attached_q <= 1'b0;
                        retry_spill_q <= 1'b0;
                        retry_entry_q <= 1'b1;
                    end else if (attach_bit[i] & ~replay_bit[i]) begin
                        attached_q <= 1'b1;
                        retry_entry_q <= 1'b0;
                    end

                    // A held line waits for the release and is then retried as an
                    // unattached miss.
                    if (alloc_bit[i] | hold_release) begin
                        held_q <= 1'b0;
                    end else if (e4_bit[i]) begin
                        held_q <= e4_wait & e4_held & hold_on;
                    end else if (hold_bit[i]) begin
                        held_q <= 1'b1;
                    end
                end
            end

            // Address and stored form load through their own clock gates.
            // The address loads whenever the entry is the next to allocate, since
            // the take comes too late for a gate enable. The entry is free until
            // then, and no search looks at a free entry's address.
            wire clk_addr;
            wire clk_form;

            imc_clock_gate u_gate_addr (
                .clk         (clk),
                .enable      (alloc_hot[i]),
                .test_enable (test_mode),
                .gated_clk   (clk_addr)
            );

            imc_clock_gate u_gate_form (
                .clk         (clk),
                .enable      (e4_bit[i]),
                .test_enable (test_mode),
                .gated_clk   (clk_form)
            );

            always @(posedge clk_addr) begin
                addr <= alloc_addr;
            end

            always @(posedge clk_form) begin
                class_code <= e4_class;
                loc <= e4_loc;
            end

            always @(posedge clk) begin
                if (commit_bit[i]) begin
                    pred <= e1_pred;
                end
                if (e4_bit[i]) begin
                    barrier_seq <= wt_pushed;
                end
                if (e4_bit[i]) begin
                    miss_id <= e4_miss_id;
                end else if (attach_bit[i] & ~replay_bit[i]) begin
                    miss_id <= attach_id_q;
                end
            end

            assign entry_state[i] = state;
            assign entry_addr[i] = addr;
            assign entry_class[i] = class_code;
            assign entry_loc[i] = loc;
            assign entry_pred[i] = pred;
            assign entry_miss_id[i] = miss_id;
            assign is_free[i] = (state == ST_FREE);
            assign is_pipe[i] = (state == ST_PIPE);
            assign is_wait[i] = (state == ST_WAIT);
            assign is_ready[i] = (state == ST_READY);
            assign is_done[i] = (state == ST_DONE);
            assign pred_valid[i] = pred_ok;
            assign barrier[i] = barrier_q;
            assign tail[i] = tail_q;
            assign attached[i] = attached_q;
            assign retry_spill[i] = retry_spill_q;
            assign retry_entry[i] = retry_entry_q;
            assign held[i] = held_q;
            assign is_sending[i] = (state == ST_READY) | (state == ST_OUT) | (state == ST_WRITTEN);
            assign zero_class[i] = (class_code == 3'd0);
            assign of_active[i] = attached_q & (miss_id == active_id);
        end
    endgenerate

    // Age matrix, older[j*DEPTH+i] set when entry j was accepted ahead of entry i
    wire [DEPTH*DEPTH-1:0] older;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : age_row
            assign older[i*DEPTH+i] = 1'b0;
            for (k = i + 1; k < DEPTH; k = k + 1) begin : age_bit
                reg earlier;

                always @(posedge clk) begin
                    if (alloc_bit[k]) begin
                        earlier <= 1'b1;
                    end else if (alloc_bit[i]) begin
                        earlier <= 1'b0;
                    end
                end

                assign older[i*DEPTH+k] = earlier;
                assign older[k*DEPTH+i] = ~earlier;
            end
        end
    endgenerate

    // Allocation
    // Both next entries are found ahead of the take, which comes late in the cycle,
    // and the entry is also kept one-hot for the entry updates.
    wire [DEPTH-1:0] next_kept = lowest(is_free);
    wire [DEPTH-1:0] next_taken = lowest(is_free & ~alloc_hot);

    always @(posedge clk) begin
        if (rst) begin
            alloc_valid <= 1'b0;
            alloc_entry <= 6'd0;
            alloc_hot <= {DEPTH{1'b0}};
            used_count <= 7'd0;
        end else begin
            alloc_valid <= alloc_take ? (|next_taken) : (|next_kept);
            alloc_entry <= alloc_take ? encode(next_taken) : encode(next_kept);
            alloc_hot <= alloc_take ? next_taken : next_kept;
            used_count <= used_count + {6'd0, alloc_take} - {6'd0, free0_valid} - {6'd0, free1_valid};
        end
    end

    assign free_count = DEPTH[6:0] - used_count;
    assign empty = (used_count == 7'd0);

    // Eviction-side search
    wire [39:0]      search_addr = attach_req ? {attach_page, 6'd0} : (hold_search ? {hold_page, 6'd0} : evict_addr);
    wire [DEPTH-1:0] search_page;
    wire [DEPTH-1:0] search_line;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : evict_cam
            assign search_page[i] = (entry_addr[i][39:6] == search_addr[39:6]);
            assign search_line[i] = search_page[i] & (entry_addr[i][5:0] == search_addr[5:0]);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            attach_valid_q <= 1'b0;
        end else begin
            attach_valid_q <= attach_req;
        end
    end

    // Entries of the held page whose writes are still to be accepted
    always @(posedge clk) begin
        if (rst) begin
            hold_valid_q <= 1'b0;
            hold_left <= {DEPTH{1'b0}};
        end else begin
            hold_valid_q <= hold_search & ~attach_req;
            hold_left <= (hold_valid_q ? attach_match_q : hold_left) & is_sending;
        end
    end

    assign hold_busy = hold_valid_q | (|hold_left);

    always @(posedge clk) begin
        evict_line_q <= search_line & ~is_free;
        attach_match_q <= search_page;
        attach_id_q <= attach_id;
    end

    // Probe-side search
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : probe_cam
            assign probe_match[i] = ~is_free[i] & (entry_addr[i] == probe_addr);
        end
    endgenerate

    assign newest = tail & ~is_free & ~is_done;

    // Probe lookup of one entry
    reg [2:0]  pick_state_r;
    reg [2:0]  pick_class_r;
    reg [36:0] pick_loc_r;

    always @(*) begin
        pick_state_r = 3'd0;
        pick_class_r = 3'd0;
        pick_loc_r = 37'd0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            pick_state_r = pick_state_r | ({3{probe_pick[n]}} & entry_state[n]);
            pick_class_r = pick_class_r | ({3{probe_pick[n]}} & entry_class[n]);
            pick_loc_r = pick_loc_r | ({37{probe_pick[n]}} & entry_loc[n]);
        end
    end

    wire [DEPTH-1:0] replay_flight = (sel_bits & {DEPTH{sel_valid & (sel_kind != K_DRAIN)}}) | (rd_bits & {DEPTH{rd_replay}});

    assign pick_state = pick_state_r;
    assign pick_class = pick_class_r;
    assign pick_loc = pick_loc_r;
    assign pick_replay = |(probe_pick & (pipe_seen | replay_flight));

    // Predecessor lookup for E3
    // The flags are looked up in E2 and registered with this cycle's E4 write and
    // attach applied, so E3 sees the entry as it is then. A replay of the entry
    // taken this cycle leaves it waiting here, which E3 counts as behind anyway
    // because the replay is then in E1.
    wire [DEPTH-1:0] pred_bit = decode(e2_pred);
    reg  [2:0]       pred_miss_id_r;

    always @(*) begin
        pred_miss_id_r = 3'd0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            pred_miss_id_r = pred_miss_id_r | ({3{pred_bit[n]}} & entry_miss_id[n]);
        end
    end

    wire pred_at_e4 = e4_valid & (e4_entry == e2_pred);
    wire pred_attach = |(pred_bit & attach_bit);
    wire pred_replay = rd_replay & (|(pred_bit & rd_bits));
    wire pred_attach_now = pred_attach & ~(pred_replay & replay_taken);

    always @(posedge clk) begin
        if (pred_at_e4) begin
            pred_wait <= e4_wait;
            pred_attached <= e4_wait & e4_attached;
            pred_miss_id <= e4_miss_id;
            pred_retry_spill <= e4_wait & e4_retry_spill;
            pred_retry_entry <= e4_wait & e4_retry_entry;
        end else begin
            pred_wait <= |(pred_bit & is_wait);
            pred_attached <= pred_attach_now | (|(pred_bit & attached));
            pred_miss_id <= pred_attach_now ? attach_id_q : pred_miss_id_r;
            pred_retry_spill <= |(pred_bit & retry_spill);
            pred_retry_entry <= ~pred_attach_now & (|(pred_bit & retry_entry));
        end
    end

    // Lines of the active miss entry that wait, registered
    // The flag shows the lines waiting after this cycle's events. A line that goes
    // back to waiting at E4 is added from the E4 write itself, and the line taken by
    // a replay this cycle is removed. The replay's E0 grant comes late, so it only
    // picks one of two sums that are formed without it. A new active entry counts as
    // waiting in its first cycle, since the flags still show the previous one.
    reg       active_held_q;
    reg       active_entering_q;
    reg       active_seen_q;
    reg [2:0] active_seen_id_q;

    wire [DEPTH-1:0] active_wait_bits = is_wait & of_active & {DEPTH{active_valid}};
    wire             active_wait_all = |active_wait_bits;
    wire             active_wait_rest = |(active_wait_bits & ~(rd_bits & {DEPTH{rd_replay}}));

    always @(posedge clk) begin
        if (rst) begin
            active_held_q <= 1'b0;
            active_entering_q <= 1'b0;
            active_seen_q <= 1'b0;
            active_seen_id_q <= 3'd0;
        end else begin
            active_held_q <= replay_taken ? active_wait_rest : active_wait_all;
            active_entering_q <= active_valid & e4_valid & e4_wait & e4_attached & (e4_miss_id == active_id);
            active_seen_q <= active_valid;
            active_seen_id_q <= active_id;
        end
    end

    wire active_new = active_valid & ~(active_seen_q & (active_seen_id_q == active_id));

    assign active_waiting = active_held_q | active_entering_q | active_new;
    assign unattached_any = |(is_wait & ~attached & retry_entry & ~held);

    // Candidates, registered with their any-flags
    wire [DEPTH-1:0] in_flight = sel_bits | rd_bits;
    wire [DEPTH-1:0] drain_next = is_ready & ~zero_class & ~pred_valid & ~barrier & ~in_flight;
    wire [DEPTH-1:0] replay_next = is_wait & of_active & {DEPTH{active_offer}} & ~in_flight;
    wire [DEPTH-1:0] retry_next = is_wait & ~attached & ~held & ((retry_spill & {DEPTH{can_spill}}) | (retry_entry & {DEPTH{entry_free}}))
                                  & {DEPTH{~retry_block}} & ~in_flight;
    reg              any_drain_q;
    reg              any_replay_q;
    reg              any_retry_q;

    always @(posedge clk) begin
        if (rst) begin
            cand_drain <= {DEPTH{1'b0}};
            cand_replay <= {DEPTH{1'b0}};
            cand_retry <= {DEPTH{1'b0}};
            any_drain_q <= 1'b0;
            any_replay_q <= 1'b0;
            any_retry_q <= 1'b0;
        end else begin
            cand_drain <= drain_next;
            cand_replay <= replay_next;
            cand_retry <= retry_next;
            any_drain_q <= |drain_next;
            any_replay_q <= |replay_next;
            any_retry_q <= |retry_next;
        end
    end

    // Probe read wait
    // A probe read loses the port to forced drains, replays and retries in at most
    // PROBE_WAIT cycles running. The selection runs a cycle ahead of the issue, so
    // it is left empty one cycle before the limit, and the probe then has the port.
    localparam [4:0] PROBE_WAIT = 5'd16;

    reg  [4:0] probe_wait;
    reg        probe_first;
    wire       probe_lost = probe_read_req & ~probe_read_grant;

    always @(posedge clk) begin
        if (rst) begin
            probe_wait <= 5'd0;
            probe_first <= 1'b0;
        end else begin
            probe_wait <= probe_lost ? probe_wait + 5'd1 : 5'd0;
            probe_first <= probe_lost & (probe_wait == PROBE_WAIT - 5'd2);
        end
    end

    // Replay and retry wait
    // A forced drain wins the port ahead of replays and retries, and full-rate
    // evictions can keep the drain forced for good. The wait count starts when an
    // offered replay or retry loses the selection to a forced drain or a probe,
    // goes on in every cycle after, whether one is offered or not, and ends when
    // a replay or retry takes the port. Unattached misses and replays are offered
    // only in every other cycle, so the count must not stop in the cycles between.
    // Once the count reaches RETRY_WAIT, the turn is pending: the next replay or
    // retry offered comes ahead of the forced drain. A cycle taken by a probe
    // leaves the turn pending, so the wait stays bounded.
    localparam [3:0] RETRY_WAIT = 4'd15;

    reg  [3:0] retry_wait;
    reg        retry_first;
    wire       any_drain = (any_drain_q | any_unloaded) & drain_slot_ok;
    wire       retry_offered = any_replay_q | any_retry_q;
    wire       retry_lost = probe_first | (forced & ~retry_first & any_drain);
    wire       retry_count = retry_offered ? retry_lost : (retry_wait != 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            retry_wait <= 4'd0;
            retry_first <= 1'b0;
        end else begin
            retry_wait <= retry_count ? retry_wait + {3'd0, retry_wait != RETRY_WAIT} : 4'd0;
            retry_first <= retry_count & (retry_wait >= RETRY_WAIT - 4'd1);
        end
    end

    // Selection of the oldest candidate of one kind
    // The kind comes from last cycle's flags, so a kind whose only candidate was
    // picked in that cycle selects nothing now. A drain read that found the DRAM
    // write register held is offered again at once, so that only the drains
    // already selected after it can overtake it.
    wire [DEPTH-1:0] drain_candidates = (cand_drain | unloaded) & ~sel_bits;
    reg  [1:0]       kind;
    reg  [DEPTH-1:0] candidates;

    always @(*) begin
        if (probe_first) begin
            kind = 2'd0;
            candidates = {DEPTH{1'b0}};
        end else if (forced & ~retry_first & any_drain) begin
            kind = K_DRAIN;
            candidates = drain_candidates;
        end else if (any_replay_q) begin
            kind = K_REPLAY;
            candidates = cand_replay & ~sel_bits;
        end else if (any_retry_q) begin
            kind = K_RETRY;
            candidates = cand_retry & ~sel_bits;
        end else if (any_drain) begin
            kind = K_DRAIN;
            candidates = drain_candidates;
        end else begin
            kind = 2'd0;
            candidates = {DEPTH{1'b0}};
        end
    end

    reg [DEPTH-1:0] oldest;
    reg             blocked;

    always @(*) begin
        for (n = 0; n < DEPTH; n = n + 1) begin
            blocked = 1'b0;
            for (m = 0; m < DEPTH; m = m + 1) begin
                blocked = blocked | (candidates[m] & older[m*DEPTH+n]);
            end
            oldest[n] = candidates[n] & ~blocked;
        end
    end

    wire fill_in_flight = (sel_valid & sel_fill) | (rd_replay & rd_fill);

    always @(posedge clk) begin
        if (rst) begin
            sel_valid <= 1'b0;
            sel_bits <= {DEPTH{1'b0}};
            sel_kind <= 2'd0;
            sel_fill <= 1'b0;
        end else begin
            sel_valid <= |candidates;
            sel_bits <= oldest;
            sel_kind <= kind;
            sel_fill <= (kind == K_REPLAY) & ~active_written & ~fill_in_flight;
        end
    end

    always @(posedge clk) begin
        sel_forced <= forced;
    end

    // Issue
    wire       sel_drain = sel_valid & (sel_kind == K_DRAIN);
    wire       sel_replay = sel_valid & (sel_kind != K_DRAIN);
    wire       drain_go = sel_drain & (sel_forced | ~probe_read_req);
    wire       read_go = sel_replay | drain_go;
    wire       probe_port = probe_read_req & ~read_go;
    wire [5:0] sel_entry = encode(sel_bits);

    assign probe_read_grant = probe_port | (probe_read_req & read_go & (sel_entry == probe_read_entry));

    assign buf_ren = read_go | probe_port;
    assign buf_raddr = probe_port ? probe_read_entry : sel_entry;

    // Replay select, one copy per 32-bit slice of the line
    // The select steers all 512 data bits into E1. One register drove them
    // through a chain of buffers that missed setup at SS (route 8), so each
    // slice gets its own copy. The keep stops synthesis from merging them.
    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : replay_copy
            reg select;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    select <= 1'b0;
                end else begin
                    select <= sel_replay;
                end
            end

            assign rd_replay_slice[slice] = select;
        end
    endgenerate

    // Fields of the selected entry
    reg [39:0] sel_addr;
    reg [36:0] sel_loc;
    reg [2:0]  sel_class;
    reg [5:0]  sel_pred;
    reg        sel_pred_ok;

    always @(*) begin
        sel_addr = 40'd0;
        sel_loc = 37'd0;
        sel_class = 3'd0;
        sel_pred = 6'd0;
        sel_pred_ok = 1'b0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            sel_addr = sel_addr | ({40{sel_bits[n]}} & entry_addr[n]);
            sel_loc = sel_loc | ({37{sel_bits[n]}} & entry_loc[n]);
            sel_class = sel_class | ({3{sel_bits[n]}} & entry_class[n]);
            sel_pred = sel_pred | ({6{sel_bits[n]}} & entry_pred[n]);
            sel_pred_ok = sel_pred_ok | (sel_bits[n] & pred_valid[n]);
        end
    end

    wire sel_pred_freed = (free0_valid & (free0_entry == sel_pred)) | (free1_valid & (free1_entry == sel_pred));
    wire rd_pred_freed = (free0_valid & (free0_entry == rd_pred_q)) | (free1_valid & (free1_entry == rd_pred_q));

    always @(posedge clk) begin
        if (rst) begin
            rd_drain <= 1'b0;
            rd_replay <= 1'b0;
            rd_bits <= {DEPTH{1'b0}};
            unloaded <= {DEPTH{1'b0}};
            any_unloaded <= 1'b0;
        end else begin
            unloaded <= rd_bits & {DEPTH{rd_drain & ~drain_loaded}};
            any_unloaded <= rd_drain & ~drain_loaded;
            rd_drain <= drain_go;
            rd_replay <= sel_replay;
            rd_bits <= sel_bits & {DEPTH{read_go}};
        end
    end

    always @(posedge clk) begin
        rd_fill <= sel_fill;
        rd_active <= (sel_kind == K_REPLAY);
        rd_entry <= sel_entry;
        rd_addr <= sel_addr;
        rd_loc <= sel_loc;
        rd_class <= sel_class;
        rd_pred_q <= sel_pred;
        rd_pred_valid_q <= sel_pred_ok & ~sel_pred_freed;
    end

    assign rd_pred = rd_pred_q;
    assign rd_pred_valid = rd_pred_valid_q & ~rd_pred_freed;

    // Entries that are or may just have become a pipeline operation
    always @(posedge clk) begin
        if (rst) begin
            pipe_seen <= {DEPTH{1'b0}};
        end else begin
            pipe_seen <= is_pipe | alloc_bit | replay_bit | replay_flight;
        end
    end

    // Completion of class 0 entries
    // One entry a cycle, the lowest-numbered, picked from registers and applied in
    // the next cycle. Only writes of the same line need an order here, since
    // nothing goes to dw_.
    wire [DEPTH-1:0] zero_next = is_ready & zero_class & ~pred_valid & ~barrier & ~zero_pick;
    reg  [5:0]       zero_pick_entry;

    always @(posedge clk) begin
        if (rst) begin
            zero_pick <= {DEPTH{1'b0}};
        end else begin
            zero_pick <= lowest(zero_next);
        end
    end

    always @(posedge clk) begin
        zero_pick_entry <= encode(lowest(zero_next));
    end

    assign zero_bit = zero_pick;
    assign zero_done = |zero_pick;
    assign zero_entry = zero_pick_entry;

    // Drain priority: buffer filling up, or a ready entry left waiting
    always @(posedge clk) begin
        if (rst) begin
            wait_count <= 5'd0;
            forced <= 1'b0;
        end else begin
            if (drain_go | ~any_drain_q) begin
                wait_count <= 5'd0;
            end else if (wait_count != 5'd16) begin
                wait_count <= wait_count + 5'd1;
            end
            forced <= (used_count >= DRAIN_LEVEL) | (wait_count >= 5'd15);
        end
    end

    // Buffer SRAM write in E4
    assign buf_wen = e4_valid;
    assign buf_waddr = e4_entry;
    assign buf_wdata = e4_data;

endmodule
