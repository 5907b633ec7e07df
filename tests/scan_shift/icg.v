// Clock gate of the kit, which read_liberty leaves out: the enable is held
// by a latch that is open while CLK is low
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
