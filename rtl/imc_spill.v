// Spill table and ring write pointer. A row holds a spilled line's address and its
// slot location in the ring. E2 and the probe pipeline each search the table, E3
// takes a row and the next ring slot, and the release of a held page drops its rows.
// The write pointer counts modulo twice the ring size, so a full ring is told apart
// from an empty one, and a size write empties the ring.
module imc_spill (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    input  wire [36:0]  spill_base,
    input  wire [15:0]  spill_size,
    input  wire [16:0]  spill_rptr,
    input  wire         size_write,
    output reg  [16:0]  spill_wptr,

    // searches
    input  wire [39:0]  e2_line,
    output wire         e2_hit,
    output wire [36:0]  e2_loc,
    input  wire [39:0]  probe_line,
    output wire         probe_hit,
    output wire [36:0]  probe_loc,

    // allocation in E3
    output wire         can_spill,
    output wire [36:0]  next_loc,
    input  wire         alloc,
    input  wire [39:0]  alloc_line,

    // page invalidate
    input  wire         drop,
    input  wire [33:0]  drop_page,

    // register view
    input  wire [3:0]   row_sel,
    output wire [39:0]  row_addr,
    output wire [36:0]  row_loc,
    output wire         row_valid,
    output wire [4:0]   rows_used,
    output wire         spill_full
);

    integer r;

    // Row to take next, registered
    reg        pick_valid;
    reg [15:0] pick_hot;
    reg        alloc_q1;
    reg        alloc_q2;

    wire [15:0] row_is_valid;
    wire [39:0] row_line [0:15];
    wire [36:0] row_slot_loc [0:15];
    wire [15:0] alloc_bit = {16{alloc}} & pick_hot;

    // Ring arithmetic, registered
    // The slot, its location and the room left are registers that follow the write
    // pointer three cycles late, so a spill waits until three cycles after the last.
    reg [16:0] slot;
    reg [17:0] slot_low;
    reg [36:0] slot_loc;
    reg        alloc_q3;
    reg [17:0] ahead;
    reg        ring_room;
    reg        ring_full;
    reg        table_room;

    assign next_loc = slot_loc;

    genvar i;

    generate
        for (i = 0; i < 16; i = i + 1) begin : row
            reg        valid;
            reg [39:0] line;
            reg [36:0] loc;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                end else if (alloc_bit[i]) begin
                    valid <= 1'b1;
                end else if (drop & (line[39:6] == drop_page)) begin
                    valid <= 1'b0;
                end
            end

            // The row loads while it is free and picked, because the allocation
            // comes from the E3 decision, too late for a gate enable. A free row's
            // line and location are never looked at.
            wire clk_row;

            imc_clock_gate u_gate_row (
                .clk         (clk),
                .enable      (pick_hot[i] & ~valid),
                .test_enable (test_mode),
                .gated_clk   (clk_row)
            );

            always @(posedge clk_row) begin
                line <= alloc_line;
                loc <= next_loc;
            end

            assign row_is_valid[i] = valid;
            assign row_line[i] = line;
            assign row_slot_loc[i] = loc;
        end
    endgenerate

    // Searches
    wire [15:0] e2_bit;
    wire [15:0] probe_bit;

    generate
        for (i = 0; i < 16; i = i + 1) begin : search
            assign e2_bit[i] = row_is_valid[i] & (row_line[i] == e2_line);
            assign probe_bit[i] = row_is_valid[i] & (row_line[i] == probe_line);
        end
    endgenerate

    reg [36:0] e2_loc_r;
    reg [36:0] probe_loc_r;
    reg        e2_hit_r;
    reg        probe_hit_r;
    reg [4:0]  used_r;
    reg [15:0] free_rows;

    always @(*) begin
        e2_loc_r = 37'd0;
        probe_loc_r = 37'd0;
        e2_hit_r = 1'b0;
        probe_hit_r = 1'b0;
        used_r = 5'd0;
        for (r = 0; r < 16; r = r + 1) begin
            e2_hit_r = e2_hit_r | e2_bit[r];
            e2_loc_r = e2_loc_r | (row_slot_loc[r] & {37{e2_bit[r]}});
            probe_hit_r = probe_hit_r | probe_bit[r];
            probe_loc_r = probe_loc_r | (row_slot_loc[r] & {37{probe_bit[r]}});
            used_r = used_r + {4'd0, row_is_valid[r]};
        end
        free_rows = ~row_is_valid;
    end

    assign e2_hit = e2_hit_r;
    assign e2_loc = e2_loc_r;
    assign probe_hit = probe_hit_r;
    assign probe_loc = probe_loc_r;
    assign rows_used = used_r;

    // Ring occupancy, modulo twice the size
    wire [16:0] size_ext = {1'b0, spill_size};
    wire [17:0] double_size = {1'b0, spill_size, 1'b0};
    wire [17:0] wptr_ext = {1'b0, spill_wptr};
    wire [17:0] rptr_ext = {1'b0, spill_rptr};
    wire [17:0] ahead_direct = wptr_ext - rptr_ext;
    wire [17:0] ahead_wrapped = wptr_ext + double_size - rptr_ext;
    wire        ring_wrap = (wptr_ext + 18'd1) >= double_size;

    // Next write pointer, registered
    // It follows the pointer a cycle late, which is early enough since a spill
    // waits three cycles after the last.
    reg [16:0] wptr_step;

    always @(posedge clk) begin
        wptr_step <= ring_wrap ? 17'd0 : spill_wptr + 17'd1;
    end

    // The row pick ignores this cycle's allocation, which keeps E3 off the priority
    // chain. It is not used before the row shows as valid, since a spill waits three
    // cycles after the last.
    assign can_spill = pick_valid & ~alloc_q1 & ~alloc_q2 & ~alloc_q3 & table_room & ring_room;
    // A ring of size 0 is not set up rather than full, and lets no line spill.
    assign spill_full = ~table_room | ring_full;

    always @(posedge clk) begin
        if (rst) begin
            spill_wptr <= 17'd0;
            pick_valid <= 1'b0;
            pick_hot <= 16'd0;
            alloc_q1 <= 1'b0;
            alloc_q2 <= 1'b0;
            alloc_q3 <= 1'b0;
            ring_room <= 1'b0;
            ring_full <= 1'b0;
            table_room <= 1'b0;
        end else begin
            // A size write also holds spills off for three cycles, like an allocation,
            // because the slot registers follow the pointer and the size late.
            if (size_write) begin
                spill_wptr <= 17'd0;
            end else if (alloc) begin
                spill_wptr <= wptr_step;
            end
            pick_valid <= |free_rows;
            pick_hot <= free_rows & ~(free_rows - 16'd1);
            alloc_q1 <= alloc | size_write;
            alloc_q2 <= alloc_q1;
            alloc_q3 <= alloc_q2;
            ring_room <= (spill_size != 16'd0) & ({2'b00, spill_size} > ahead);
            ring_full <= (spill_size != 16'd0) & ({2'b00, spill_size} <= ahead);
            table_room <= (used_r != 5'd16);
        end
    end

    always @(posedge clk) begin
        slot <= (spill_wptr >= size_ext) ? (spill_wptr - size_ext) : spill_wptr;
        // base + 8 * slot, added in two halves
        slot_low <= {1'b0, spill_base[19:3]} + {1'b0, slot};
        slot_loc <= {spill_base[36:20] + {16'd0, slot_low[17]}, slot_low[16:0], 3'd0};
        ahead <= (spill_wptr >= spill_rptr) ? ahead_direct : ahead_wrapped;
    end

    // Register view
    wire [15:0] view_bit = row_is_valid & (16'd1 << row_sel);
    reg  [39:0] view_line;
    reg [36:0] view_loc;
    reg        view_valid;

    always @(*) begin
        view_line = 40'd0;
        view_loc = 37'd0;
        view_valid = 1'b0;
        for (r = 0; r < 16; r = r + 1) begin
            view_line = view_line | (row_line[r] & {40{view_bit[r]}});
            view_loc = view_loc | (row_slot_loc[r] & {37{view_bit[r]}});
            view_valid = view_valid | view_bit[r];
        end
    end

    assign row_addr = view_line;
    assign row_loc = view_loc;
    assign row_valid = view_valid;

endmodule
