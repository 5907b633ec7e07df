// Shift through every scan chain of the gate netlist: flush and pattern
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 16;
  localparam int PATTERN_MAX = 2 * MAX_LENGTH;
  localparam real HALF_NS = 50.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Shift mode with every other input low
  lira_imc dut (
    .clk (clk),
    .hclk (hclk),
    .rst_n (1'b1),
    .hresetn (1'b1),
    .test_mode (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .ev_valid (1'b0),
    .ev_addr ('0),
    .ev_data ('0),
    .pr_valid (1'b0),
    .pr_addr ('0),
    .pr_tag ('0),
    .dw_ready (1'b0),
    .mf_req_ready (1'b0),
    .mf_fill_valid (1'b0),
    .mf_fill_page ('0),
    .mf_fill_record ('0),
    .mf_wb_ready (1'b0),
    .ahb_hsel (1'b0),
    .ahb_haddr ('0),
    .ahb_htrans ('0),
    .ahb_hwrite (1'b0),
    .ahb_hsize ('0),
    .ahb_hburst ('0),
    .ahb_hprot ('0),
    .ahb_hwdata ('0),
    .ahb_hready (1'b1),
    .ev_ready (),
    .pr_ready (),
    .pr_rsp_valid (),
    .pr_rsp_tag (),
    .pr_rsp_kind (),
    .pr_rsp_class (),
    .pr_rsp_loc (),
    .pr_rsp_data (),
    .dw_valid (),
    .dw_loc (),
    .dw_class (),
    .dw_data (),
    .mf_req_valid (),
    .mf_req_page (),
    .mf_wb_valid (),
    .mf_wb_page (),
    .mf_wb_record (),
    .ahb_hreadyout (),
    .ahb_hresp (),
    .ahb_hrdata (),
    .ahb_irq ()
  );

  int length [CHAINS];
  logic inverts [CHAINS];
  int longest = 0;
  int failed = 0;

  // Both clocks rise together; scan_out is sampled at the end of the low phase
  task automatic shift(input logic [15:0] data, output logic [15:0] seen);
    scan_in = data;
    #(HALF_NS);
    seen = scan_out;
    clk = 1'b1;
    hclk = 1'b1;
    #(HALF_NS);
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  task automatic verdict(input string name, input bit ok, input string detail);
    if (ok) begin
      $display("pass  %s (%s)", name, detail);
    end else begin
      $display("FAIL  %s: %s", name, detail);
      failed++;
    end
  endtask

  // Expected length and inversion of each chain, one line each
  initial begin
    string path;
    int file;
    int chain;
    logic [15:0] seen;
    logic [15:0] flushed;
    int arrival [CHAINS];
    logic [15:0] sent [PATTERN_MAX];
    logic [15:0] got [PATTERN_MAX];
    logic [31:0] lfsr [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int cycles;
    int pattern;

    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "FAIL  no +expect=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL  cannot read %s", path);
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if ($fscanf(file, "%d %d\n", length[chain], inverted) != 2 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "FAIL  %s: unparsed line %0d", path, chain + 1);
      end
      inverts[chain] = inverted[0];
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    cycles = longest + MARGIN;
    pattern = 2 * longest;

    // Flush with zeros, then ones: every output settles, and the first one
    // shows after exactly the chain's length
    for (int cycle = 0; cycle < cycles; cycle++) shift('0, seen);
    flushed = seen;
    for (chain = 0; chain < CHAINS; chain++) begin
      verdict($sformatf("chain %0d flush 0", chain), seen[chain] == inverts[chain],
              $sformatf("scan_out %b after %0d cycles, expected %b", seen[chain], cycles, inverts[chain]));
      arrival[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift('1, seen);
      for (chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && seen[chain] != flushed[chain]) arrival[chain] = cycle;
      end
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      verdict($sformatf("chain %0d flush 1", chain), seen[chain] == !inverts[chain],
              $sformatf("scan_out %b after %0d cycles, expected %b", seen[chain], cycles, !inverts[chain]));
      verdict($sformatf("chain %0d length", chain), arrival[chain] == length[chain],
              $sformatf("%0d cycles from scan_in to scan_out, %0d flops", arrival[chain], length[chain]));
    end

    // Pseudo-random pattern, a 32-bit LFSR per chain
    for (chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < pattern; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      shift(sent[cycle], got[cycle]);
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < pattern; cycle++) begin
        logic want;
        want = cycle < length[chain] ? 1'b1 : sent[cycle - length[chain]][chain];
        if (got[cycle][chain] != (want ^ inverts[chain])) begin
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
      end
      if (wrong[chain] == 0) begin
        verdict($sformatf("chain %0d pattern", chain), 1'b1, $sformatf("%0d bits, all right", pattern));
      end else begin
        verdict($sformatf("chain %0d pattern", chain), 1'b0,
                $sformatf("%0d of %0d bits wrong, first at cycle %0d", wrong[chain], pattern, first_wrong[chain]));
      end
    end

    $display("scan shift: %0d checks failed", failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
