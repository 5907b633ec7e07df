// Memory BIST against SRAMs with stuck bits, run from the AHB port
`timescale 1ns/1ps

package mbist_fault_pkg;

  // stuck bits, indexed by the macro's bit in MBIST_FAIL
  bit stuck [18];
  int stuck_row [18];
  int stuck_column [18];
  bit stuck_value [18];

  // The SRAM wrappers are flattened in some netlists, so a macro is named by the
  // collar instance in its path rather than by a fixed hierarchical name.
  function automatic int fail_bit(string path);
    string collars [3] = '{"u_rec_", "u_tag_", "u_buf_"};
    int first [3] = '{0, 8, 10};
    for (int g = 0; g < 3; g++) begin
      for (int k = 0; k + 7 <= path.len(); k++) begin
        if (path.substr(k, k + 5) == collars[g]) begin
          return first[g] + int'(path.getc(k + 6)) - int'("0");
        end
      end
    end
    return -1;
  endfunction

endpackage

// Each binder rewrites its bit after every clock edge, so every read on a later edge
// sees the stuck value whatever was written.
module stuck_record_bit (input wire clock);
  import mbist_fault_pkg::*;
  int index = -1;
  initial index = fail_bit($sformatf("%m"));
  always @(negedge clock) begin
    if (index >= 0 && stuck[index]) begin
      fakeram_256x128.mem[stuck_row[index]][stuck_column[index]] = stuck_value[index];
    end
  end
endmodule

module stuck_tag_bit (input wire clock);
  import mbist_fault_pkg::*;
  int index = -1;
  initial index = fail_bit($sformatf("%m"));
  always @(negedge clock) begin
    if (index >= 0 && stuck[index]) begin
      fakeram_256x64.mem[stuck_row[index]][stuck_column[index]] = stuck_value[index];
    end
  end
endmodule

module stuck_buffer_bit (input wire clock);
  import mbist_fault_pkg::*;
  int index = -1;
  initial index = fail_bit($sformatf("%m"));
  always @(negedge clock) begin
    if (index >= 0 && stuck[index]) begin
      fakeregfile_64x64.mem[stuck_row[index]][stuck_column[index]] = stuck_value[index];
    end
  end
endmodule

bind fakeram_256x128 stuck_record_bit stuck_bit (.clock(clk));
bind fakeram_256x64 stuck_tag_bit stuck_bit (.clock(clk));
bind fakeregfile_64x64 stuck_buffer_bit stuck_bit (.clock(wclk));

module mbist_fault_tb;
  import mbist_fault_pkg::*;

  localparam logic [31:0] AHB_BASE = 32'h4001_0000;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] MBIST_CTRL = 8'h50;
  localparam logic [7:0] MBIST_STATUS = 8'h54;
  localparam logic [7:0] MBIST_FAIL = 8'h58;
  localparam int MAX_CYCLES = 60000;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 1.0;

  wire          ev_ready;
  wire          pr_ready;
  wire          pr_rsp_valid;
  wire [7:0]    pr_rsp_tag;
  wire [1:0]    pr_rsp_kind;
  wire [2:0]    pr_rsp_class;
  wire [36:0]   pr_rsp_loc;
  wire [511:0]  pr_rsp_data;
  wire          dw_valid;
  wire [36:0]   dw_loc;
  wire [2:0]    dw_class;
  wire [511:0]  dw_data;
  wire          mf_req_valid;
  wire [33:0]   mf_req_page;
  wire          mf_wb_valid;
  wire [33:0]   mf_wb_page;
  wire [255:0]  mf_wb_record;
  wire [15:0]   scan_out;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  lira_imc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ev_valid       (1'b0),
    .ev_ready       (ev_ready),
    .ev_addr        (40'd0),
    .ev_data        (512'd0),
    .pr_valid       (1'b0),
    .pr_ready       (pr_ready),
    .pr_addr        (40'd0),
    .pr_tag         (8'd0),
    .pr_rsp_valid   (pr_rsp_valid),
    .pr_rsp_tag     (pr_rsp_tag),
    .pr_rsp_kind    (pr_rsp_kind),
    .pr_rsp_class   (pr_rsp_class),
    .pr_rsp_loc     (pr_rsp_loc),
    .pr_rsp_data    (pr_rsp_data),
    .dw_valid       (dw_valid),
    .dw_ready       (1'b1),
    .dw_loc         (dw_loc),
    .dw_class       (dw_class),
    .dw_data        (dw_data),
    .mf_req_valid   (mf_req_valid),
    .mf_req_ready   (1'b1),
    .mf_req_page    (mf_req_page),
    .mf_fill_valid  (1'b0),
    .mf_fill_page   (34'd0),
    .mf_fill_record (256'd0),
    .mf_wb_valid    (mf_wb_valid),
    .mf_wb_ready    (1'b1),
    .mf_wb_page     (mf_wb_page),
    .mf_wb_record   (mf_wb_record),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // checks and watchdog
  int errors = 0;
  int cycles = 0;

  function automatic void fail(string message);
    $display("FAIL at cycle %0d: %s", cycles, message);
    errors++;
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    cycles++;
    if (rst_n && (dw_valid || mf_req_valid || mf_wb_valid || pr_rsp_valid || ev_ready)) begin
      fail("a core-side port is active with no traffic and the core disabled");
    end
    if (cycles > MAX_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // AHB-Lite master, one access at a time from an hclk edge
  task automatic ahb_access(bit write, logic [7:0] offset, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= AHB_BASE | {24'd0, offset};
    ahb_hwrite <= write;
    do begin
      @(posedge hclk);
      waited++;
    end while (!ahb_hready && waited < 4000);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    do begin
      @(posedge hclk);
      waited++;
    end while (!ahb_hreadyout && waited < 4000);
    rdata = ahb_hrdata;
    if (waited >= 4000) begin
      fail($sformatf("AHB access to %h never completed", offset));
    end else if (ahb_hresp) begin
      fail($sformatf("AHB access to %h got ERROR", offset));
    end
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1, offset, value, unused);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    ahb_access(0, offset, 32'd0, value);
  endtask

  task automatic wait_init(string what);
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(STATUS, value);
      tries++;
    end while (!value[0] && tries < 400);
    if (!value[0]) begin
      fail($sformatf("%s: the tag init did not end", what));
    end
  endtask

  function automatic void make_stuck(int index, int row, int column, bit value);
    stuck[index] = 1;
    stuck_row[index] = row;
    stuck_column[index] = column;
    stuck_value[index] = value;
  endfunction

  // one march test, then its result against the expected fail bits
  task automatic march(logic [2:0] groups, logic [17:0] expected, string what);
    logic [31:0] value;
    logic [2:0] expected_groups = {|expected[17:10], |expected[9:8], |expected[7:0]};
    bit busy_seen = 0;
    int tries = 0;
    reg_write(MBIST_CTRL, {23'd0, 1'b1, 5'd0, groups});
    do begin
      reg_read(MBIST_STATUS, value);
      busy_seen |= value[0];
      tries++;
    end while ((value[0] || !busy_seen) && tries < 3000);
    if (!busy_seen || value[1:0] != 2'b10) begin
      fail($sformatf("%s: MBIST did not run to its end (status %h)", what, value));
    end
    if (value[6:4] != expected_groups) begin
      fail($sformatf("%s: MBIST_STATUS shows failing groups %b, expected %b", what, value[6:4],
                     expected_groups));
    end
    reg_read(MBIST_FAIL, value);
    if (value != {14'd0, expected}) begin
      fail($sformatf("%s: MBIST_FAIL reads %h, expected %h", what, value, expected));
    end
    $display("mbist: %s, MBIST_FAIL %h", what, value);
    wait_init(what);
  endtask

  string test_name = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stuck_bits";
    end

    // power-on reset of both domains
    wait_cycles(12);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(16);
    wait_init("power-on");

    if (test_name == "stuck_bits") begin
      // a tag bit stuck at 1
      make_stuck(9, 77, 40, 1'b1);
      march(3'b111, 18'h00200, "u_tag_1 bit 40 stuck at 1");

      // a record bit and a buffer bit, with the tag group left out
      make_stuck(6, 200, 101, 1'b0);
      make_stuck(15, 33, 7, 1'b1);
      march(3'b101, 18'h08040, "u_rec_6 bit 101 stuck at 0 and u_buf_5 bit 7 stuck at 1");

      // faults released
      foreach (stuck[j]) begin
        stuck[j] = 0;
      end
      march(3'b111, 18'h00000, "no stuck bits");
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

endmodule
