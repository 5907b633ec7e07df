// Two-entry queue whose slots load only from the input, each through its own clock gate
module imc_queue2 #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             test_mode,
    input  wire             push_ready,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_slot,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             valid0,
    output wire             valid1,
    output wire [WIDTH-1:0] data0,
    output wire [WIDTH-1:0] data1
);

    reg             head;
    reg             tail;
    reg [1:0]       full;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    // The caller pushes only when a slot is free after this cycle's pop.
    wire [1:0] write = {2{push}} & (tail ? 2'b10 : 2'b01);
    wire [1:0] read = {2{pop}} & (head ? 2'b10 : 2'b01);

    // The tail slot loads whenever a push may come, because the push itself is
    // too late for a gate enable. The caller raises push_ready, a register, only
    // while the tail slot is free, so nothing that is held gets overwritten.
    wire [1:0] open_slot = {2{push_ready}} & (tail ? 2'b10 : 2'b01);

    always @(posedge clk) begin
        if (rst) begin
            head <= 1'b0;
            tail <= 1'b0;
            full <= 2'b00;
        end else begin
            full <= (full & ~read) | write;
            if (push) begin
                tail <= ~tail;
            end
            if (pop) begin
                head <= ~head;
            end
        end
    end

    wire clk_slot0;
    wire clk_slot1;

    imc_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (open_slot[0]),
        .test_enable (test_mode),
        .gated_clk   (clk_slot0)
    );

    imc_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (open_slot[1]),
        .test_enable (test_mode),
        .gated_clk   (clk_slot1)
    );

    always @(posedge clk_slot0) begin
        slot0 <= push_data;
    end

    always @(posedge clk_slot1) begin
        slot1 <= push_data;
    end

    assign head_slot = head;
    assign head_valid = head ? full[1] : full[0];
    assign head_data = head ? slot1 : slot0;
    assign valid0 = full[0];
    assign valid1 = full[1];
    assign data0 = slot0;
    assign data1 = slot1;

endmodule
