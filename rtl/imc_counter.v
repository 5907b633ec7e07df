// 32-bit event counter in two halves
module imc_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        increment,
    output wire [31:0] value
);

    reg [15:0] low;
    reg [15:0] high;
    reg        low_full;

    // The carry into the high half comes from a flag registered one increment
    // ahead, so no path adds across all 32 bits in one cycle.
    always @(posedge clk) begin
        if (rst) begin
            low <= 16'd0;
            high <= 16'd0;
            low_full <= 1'b0;
        end else if (increment) begin
            low <= low + 16'd1;
            low_full <= (low == 16'hfffe);
            if (low_full) begin
                high <= high + 16'd1;
            end
        end
    end

    assign value = {high, low};

endmodule
