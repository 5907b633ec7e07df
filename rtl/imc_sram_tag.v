// Tag SRAM with its BIST collar
module imc_sram_tag (
    input  wire        clk,
    input  wire        bist_en,
    input  wire        f_ce,
    input  wire        f_we,
    input  wire [7:0]  f_addr,
    input  wire [63:0] f_wdata,
    input  wire        b_ce,
    input  wire        b_we,
    input  wire [7:0]  b_addr,
    input  wire [63:0] b_wdata,
    output wire [63:0] rdata
);

    // collar
    wire        ce = bist_en ? b_ce : f_ce;
    wire        we = bist_en ? b_we : f_we;
    wire [7:0]  addr = bist_en ? b_addr : f_addr;
    wire [63:0] wdata = bist_en ? b_wdata : f_wdata;

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
