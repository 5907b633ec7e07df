// Buffer register file with its BIST collar, both ports on clk
module imc_sram_buf (
    input  wire        clk,
    input  wire        bist_en,
    input  wire        f_wen,
    input  wire [5:0]  f_waddr,
    input  wire [63:0] f_wdata,
    input  wire        f_ren,
    input  wire [5:0]  f_raddr,
    input  wire        b_wen,
    input  wire [5:0]  b_waddr,
    input  wire [63:0] b_wdata,
    input  wire        b_ren,
    input  wire [5:0]  b_raddr,
    output wire [63:0] rdata
);

    // collar
    wire        wen = bist_en ? b_wen : f_wen;
    wire [5:0]  waddr = bist_en ? b_waddr : f_waddr;
    wire [63:0] wdata = bist_en ? b_wdata : f_wdata;
    wire        ren = bist_en ? b_ren : f_ren;
    wire [5:0]  raddr = bist_en ? b_raddr : f_raddr;

    fakeregfile_64x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .rclk      (clk),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .wclk      (clk)
    );

endmodule
