// Four-state check of the outputs of lira_imc through reset, tag init and first transfers
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 300;
  localparam int IDLE_CYCLES = 64;
  localparam int PORTS = 22;
  localparam int CONTROL = 0;
  localparam int DATA = 1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  logic         ev_valid = 1'b0;
  logic [39:0]  ev_addr = '0;
  logic [511:0] ev_data = '0;
  logic         pr_valid = 1'b0;
  logic [39:0]  pr_addr = '0;
  logic [7:0]   pr_tag = '0;
  logic         mf_fill_valid = 1'b0;
  logic [33:0]  mf_fill_page = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;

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
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          ahb_irq;
  wire [15:0]   scan_out;

  // Functional mode
  lira_imc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_addr        (ev_addr),
    .ev_data        (ev_data),
    .pr_valid       (pr_valid),
    .pr_ready       (pr_ready),
    .pr_addr        (pr_addr),
    .pr_tag         (pr_tag),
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
    .mf_fill_valid  (mf_fill_valid),
    .mf_fill_page   (mf_fill_page),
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
    .ahb_hprot      (4'd3),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Port table: a control port must be known from the release of the
  // resets on, a data port once the tag init is done and its qualifier is high
  string name [PORTS];
  int kind [PORTS];
  string qualifier [PORTS];
  logic unknown [PORTS];
  logic qualified [PORTS];
  int bad_cycles [PORTS];
  int checked_cycles [PORTS];
  int idle_unknown [PORTS];
  real first_bad [PORTS];

  logic read_data_phase = 1'b0;
  logic released = 1'b0;
  logic init_seen = 1'b0;

  task automatic define_port(input int index, input string port, input int port_kind, input string valid);
    name[index] = port;
    kind[index] = port_kind;
    qualifier[index] = valid;
    bad_cycles[index] = 0;
    checked_cycles[index] = 0;
    idle_unknown[index] = 0;
    first_bad[index] = -1.0;
  endtask

  initial begin
    define_port(0, "ev_ready", CONTROL, "");
    define_port(1, "pr_ready", CONTROL, "");
    define_port(2, "pr_rsp_valid", CONTROL, "");
    define_port(3, "dw_valid", CONTROL, "");
    define_port(4, "mf_req_valid", CONTROL, "");
    define_port(5, "mf_wb_valid", CONTROL, "");
    define_port(6, "ahb_hreadyout", CONTROL, "");
    define_port(7, "ahb_hresp", CONTROL, "");
    define_port(8, "ahb_irq", CONTROL, "");
    define_port(9, "scan_out", CONTROL, "");
    define_port(10, "pr_rsp_tag", DATA, "pr_rsp_valid");
    define_port(11, "pr_rsp_kind", DATA, "pr_rsp_valid");
    define_port(12, "pr_rsp_class", DATA, "pr_rsp_valid");
    define_port(13, "pr_rsp_loc", DATA, "pr_rsp_valid");
    define_port(14, "pr_rsp_data", DATA, "pr_rsp_valid");
    define_port(15, "dw_loc", DATA, "dw_valid");
    define_port(16, "dw_class", DATA, "dw_valid");
    define_port(17, "dw_data", DATA, "dw_valid");
    define_port(18, "mf_req_page", DATA, "mf_req_valid");
    define_port(19, "mf_wb_page", DATA, "mf_wb_valid");
    define_port(20, "mf_wb_record", DATA, "mf_wb_valid");
    define_port(21, "ahb_hrdata", DATA, "read data phase with ahb_hreadyout");
  end

  always @* begin
    unknown[0] = $isunknown(ev_ready);
    unknown[1] = $isunknown(pr_ready);
    unknown[2] = $isunknown(pr_rsp_valid);
    unknown[3] = $isunknown(dw_valid);
    unknown[4] = $isunknown(mf_req_valid);
    unknown[5] = $isunknown(mf_wb_valid);
    unknown[6] = $isunknown(ahb_hreadyout);
    unknown[7] = $isunknown(ahb_hresp);
    unknown[8] = $isunknown(ahb_irq);
    unknown[9] = $isunknown(scan_out);
    unknown[10] = $isunknown(pr_rsp_tag);
    unknown[11] = $isunknown(pr_rsp_kind);
    unknown[12] = $isunknown(pr_rsp_class);
    unknown[13] = $isunknown(pr_rsp_loc);
    unknown[14] = $isunknown(pr_rsp_data);
    unknown[15] = $isunknown(dw_loc);
    unknown[16] = $isunknown(dw_class);
    unknown[17] = $isunknown(dw_data);
    unknown[18] = $isunknown(mf_req_page);
    unknown[19] = $isunknown(mf_wb_page);
    unknown[20] = $isunknown(mf_wb_record);
    unknown[21] = $isunknown(ahb_hrdata);
    for (int i = 0; i < 10; i++) qualified[i] = 1'b1;
    for (int i = 10; i < 15; i++) qualified[i] = pr_rsp_valid !== 1'b0;
    for (int i = 15; i < 18; i++) qualified[i] = dw_valid !== 1'b0;
    qualified[18] = mf_req_valid !== 1'b0;
    qualified[19] = mf_wb_valid !== 1'b0;
    qualified[20] = mf_wb_valid !== 1'b0;
    qualified[21] = read_data_phase && ahb_hreadyout !== 1'b0;
  end

  // Outputs settle between edges; both clocks rise together, so the falling
  // edge of clk sees every output
  always @(negedge clk) begin
    if (released) begin
      for (int i = 0; i < PORTS; i++) begin
        if (kind[i] == CONTROL || init_seen && qualified[i]) begin
          checked_cycles[i]++;
          if (unknown[i]) begin
            if (bad_cycles[i] == 0) first_bad[i] = $realtime;
            bad_cycles[i]++;
          end
        end else if (init_seen && unknown[i]) begin
          idle_unknown[i]++;
        end
      end
    end
  end

  // Single AHB transfer
  task automatic ahb_access(input logic write, input logic [7:0] offset, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= 32'h4001_0000 | offset;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge hclk);
    for (int wait_cycles = 0; ahb_hreadyout !== 1'b1 && wait_cycles < 64; wait_cycles++) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    read_data_phase <= !write;
    @(posedge hclk);
    for (int wait_cycles = 0; ahb_hreadyout !== 1'b1 && wait_cycles < 64; wait_cycles++) @(posedge hclk);
    $display("AHB %s %h: %h, hresp %b", write ? "write" : "read", offset, write ? data : ahb_hrdata, ahb_hresp);
    @(negedge clk);
    @(negedge clk);
    read_data_phase <= 1'b0;
  endtask

  // A transfer offered for at most 64 cycles
  task automatic wait_accept(input bit eviction);
    int cycles;
    cycles = 0;
    @(posedge clk);
    while ((eviction ? ev_ready : pr_ready) !== 1'b1 && cycles < 64) begin
      @(posedge clk);
      cycles++;
    end
    verdict(eviction ? "eviction accepted" : "probe accepted", (eviction ? ev_ready : pr_ready) === 1'b1,
            $sformatf("after %0d clk cycles (limit 64)", cycles));
  endtask

  // The fill answers the one request ten cycles after it is accepted, with an empty record
  int fill_wait = -1;
  logic [33:0] fill_page;

  always @(posedge clk) begin
    mf_fill_valid <= 1'b0;
    if (fill_wait < 0 && mf_req_valid === 1'b1) begin
      fill_wait <= 10;
      fill_page <= mf_req_page;
    end else if (fill_wait == 0) begin
      mf_fill_valid <= 1'b1;
      mf_fill_page <= fill_page;
      fill_wait <= -1;
    end else if (fill_wait > 0) begin
      fill_wait <= fill_wait - 1;
    end
  end

  int failed = 0;

  task automatic verdict(input string label, input bit ok, input string detail);
    if (ok) begin
      $display("pass  %s (%s)", label, detail);
    end else begin
      $display("FAIL  %s: %s", label, detail);
      failed++;
    end
  endtask

  task automatic report();
    for (int i = 0; i < PORTS; i++) begin
      string rule;
      string detail;
      rule = "control, from reset release";
      if (kind[i] == DATA) rule = {"data, after init while ", qualifier[i]};
      detail = $sformatf("%0d of %0d judged cycles unknown", bad_cycles[i], checked_cycles[i]);
      if (bad_cycles[i] > 0) detail = {detail, $sformatf(", first at %0.1f ns", first_bad[i])};
      if (kind[i] == DATA) detail = {detail, $sformatf(", unknown in %0d cycles while not qualified", idle_unknown[i])};
      verdict($sformatf("%-13s %s", name[i], rule), bad_cycles[i] == 0 && checked_cycles[i] > 0, detail);
    end
    $display("xcheck: %0d checks failed", failed);
    if (failed != 0) $fatal(1, "xcheck failed");
  endtask

  initial begin
    int cycles;

    // Both resets held, then released in their own domains
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    released = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    // Tag init, then idle
    cycles = 0;
    while (dut.init_done !== 1'b1 && cycles < INIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    verdict("tag init", dut.init_done === 1'b1, $sformatf("init_done after %0d clk cycles (limit %0d)", cycles, INIT_LIMIT));
    @(negedge clk);
    init_seen = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // A probe, an eviction and a register read, so that every valid rises once
    ahb_access(1'b1, 8'h00, 32'h1);
    ahb_access(1'b0, 8'h04, 32'h0);
    @(posedge clk);
    pr_valid <= 1'b1;
    pr_addr <= 40'h12_3456_7890;
    pr_tag <= 8'h5A;
    wait_accept(1'b0);
    pr_valid <= 1'b0;
    ev_valid <= 1'b1;
    ev_addr <= 40'h12_3456_7890;
    ev_data <= {64{8'hA5}};
    wait_accept(1'b1);
    ev_valid <= 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    ahb_access(1'b0, 8'h08, 32'h0);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    report();
    $finish;
  end

  // Hang guard
  initial begin
    #20000;
    $display("FAIL  simulation: the sequence did not end within 20 us");
    failed++;
    report();
  end

endmodule
