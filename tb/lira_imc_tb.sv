// Self-checking top-level testbench of lira_imc
`timescale 1ns/1ps

module lira_imc_tb;

  // Case files and memory windows
  localparam int POOL_MAX = 400;
  localparam int LAYOUT_MAX = 32;
  localparam int PLACEMENT_MAX = 400;
  localparam longint WINDOW = 64'h1F_2345_6780;
  localparam int WINDOW_WORDS = 1 << 21;
  localparam int REGION_UNITS = 576;
  localparam int RING_SLOTS_MAX = 512;
  localparam longint RING_AREA = WINDOW + WINDOW_WORDS - RING_SLOTS_MAX * 8;
  localparam int REGIONS = (WINDOW_WORDS - RING_SLOTS_MAX * 8) / REGION_UNITS;
  // A second ring place with location bit 22 clear, stored in the same words as the first
  localparam longint RING_AREA_LOW = 64'h1F_2380_0000;
  localparam int GRACE = 4;
  localparam int CORE_GRACE = 5;
  localparam int TAG_INIT_CYCLES = 256;

  // Register offsets
  localparam logic [31:0] AHB_BASE = 32'h4001_0000;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVICT_COUNT = 8'h08;
  localparam logic [7:0] PROBE_COUNT = 8'h0C;
  localparam logic [7:0] MISS_COUNT = 8'h10;
  localparam logic [7:0] MOVE_COUNT = 8'h14;
  localparam logic [7:0] SPILL_COUNT = 8'h18;
  localparam logic [7:0] SPILL_BASE_LO = 8'h20;
  localparam logic [7:0] SPILL_BASE_HI = 8'h24;
  localparam logic [7:0] SPILL_SIZE = 8'h28;
  localparam logic [7:0] SPILL_RPTR = 8'h2C;
  localparam logic [7:0] SPILL_WPTR = 8'h30;
  localparam logic [7:0] SPILL_ROW = 8'h34;
  localparam logic [7:0] SPILL_ROW_ADDR_LO = 8'h38;
  localparam logic [7:0] SPILL_ROW_ADDR_HI = 8'h3C;
  localparam logic [7:0] SPILL_ROW_LOC = 8'h40;
  localparam logic [7:0] INVAL_PAGE_LO = 8'h44;
  localparam logic [7:0] INVAL_PAGE_HI = 8'h48;
  localparam logic [7:0] PAGE_RELEASE = 8'h4C;
  localparam logic [7:0] MBIST_CTRL = 8'h50;
  localparam logic [7:0] MBIST_STATUS = 8'h54;
  localparam logic [7:0] MBIST_FAIL = 8'h58;

  // Data intents
  localparam int FIT = 0;
  localparam int GROW = 1;
  localparam int ZERO = 2;
  localparam int RAW = 3;
  localparam int GIVEN = 4;
  localparam int CHANGE = 5;

  // Page styles
  localparam int PLAIN = 0;
  localparam int MIXED = 1;
  localparam int FULL = 2;
  localparam int SMALL = 3;
  localparam int UNIFORM = 4;
  localparam int WIDE = 5;

  // Placement decisions, numbered as in the placement cases
  localparam int MOVE_BACK = 1;
  localparam int OVERFLOW = 2;
  localparam int SPILLED = 3;
  localparam int SLOT = 4;
  localparam int GROWN = 5;
  localparam int SPILL = 6;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 1.0;

  logic         ev_valid = 1'b0;
  wire          ev_ready;
  logic [39:0]  ev_addr = '0;
  logic [511:0] ev_data = '0;

  logic         pr_valid = 1'b0;
  wire          pr_ready;
  logic [39:0]  pr_addr = '0;
  logic [7:0]   pr_tag = '0;
  wire          pr_rsp_valid;
  wire [7:0]    pr_rsp_tag;
  wire [1:0]    pr_rsp_kind;
  wire [2:0]    pr_rsp_class;
  wire [36:0]   pr_rsp_loc;
  wire [511:0]  pr_rsp_data;

  wire          dw_valid;
  logic         dw_ready = 1'b0;
  wire [36:0]   dw_loc;
  wire [2:0]    dw_class;
  wire [511:0]  dw_data;

  wire          mf_req_valid;
  logic         mf_req_ready = 1'b0;
  wire [33:0]   mf_req_page;
  logic         mf_fill_valid = 1'b0;
  logic [33:0]  mf_fill_page = '0;
  logic [255:0] mf_fill_record = '0;
  wire          mf_wb_valid;
  logic         mf_wb_ready = 1'b0;
  wire [33:0]   mf_wb_page;
  wire [255:0]  mf_wb_record;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          ahb_irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .dw_ready       (dw_ready),
    .dw_loc         (dw_loc),
    .dw_class       (dw_class),
    .dw_data        (dw_data),
    .mf_req_valid   (mf_req_valid),
    .mf_req_ready   (mf_req_ready),
    .mf_req_page    (mf_req_page),
    .mf_fill_valid  (mf_fill_valid),
    .mf_fill_page   (mf_fill_page),
    .mf_fill_record (mf_fill_record),
    .mf_wb_valid    (mf_wb_valid),
    .mf_wb_ready    (mf_wb_ready),
    .mf_wb_page     (mf_wb_page),
    .mf_wb_record   (mf_wb_record),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Scoreboard records

  class Update;
    logic [255:0] record;
    logic [33:0] page;
    bit has_write;
    int write_id;
  endclass

  class Write;
    int id;
    logic [39:0] address;
    int version;
    int pool;
    int stored;
    longint location;
    int decision;
    bit spill;
    bit nothing;
    longint accepted;
    Update update;
  endclass

  class Line;
    logic [39:0] address;
    int pool[$];
    Write writes[$];
    bit spilled;
    longint spill_location;
    Write spill_queue[$];
  endclass

  class Page;
    logic [33:0] number;
    int region;
    int style;
    logic [255:0] memory_record;
    logic [255:0] record;
    Update updates[$];
    int pending;
    bit busy;
    int requests;
    bit requested;
    longint requested_at;
    longint written_at;
    Line lines[64];
  endclass

  class Slot;
    Write queue[$];
  endclass

  class Probe;
    logic [7:0] tag;
    logic [39:0] address;
    longint accepted;
    int oldest;
    longint spill_location;
    bit answered;
    int kind;
    int cls;
    longint location;
    int latency;
  endclass

  class Fill;
    logic [33:0] page;
    logic [255:0] record;
    longint due;
  endclass

  class Offer;
    logic [39:0] address;
    int intent;
    int pool;
    longint not_before;
    longint accepted = -1;
    Probe probe;
  endclass

  // ------------------------------------------------------------------
  // The scoreboard and the models of the controller, the mesh and the read path.
  // Everything here is untimed; the module's clock processes call step() and hstep().

  class Board;

    // run state
    string test_name = "";
    longint cycle = 0;
    int errors = 0;
    bit finished = 0;
    longint max_cycles = 200000;
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    // case files
    logic [511:0] pool_rows[];
    int pool_count = 0;
    int by_class[8][$];

    // DRAM and record store
    logic [63:0] dram [0:WINDOW_WORDS-1];
    bit dram_ok [0:WINDOW_WORDS-1];
    Page pages [logic [33:0]];
    Page page_list[$];
    Page hot[$];
    int next_region = 0;

    // expected traffic
    Slot slots [longint];
    Line ring_lines [longint];
    Line unbound_spills[$];
    Probe probes[$];
    Fill fills[$];
    Offer ev_offers[$];
    Offer pr_offers[$];
    Write all_writes [int];
    int next_write_id = 0;
    Line recent[$];
    int writes_pending = 0;
    int updates_pending = 0;

    // held page: its writes are placed only after the release
    Page held = null;
    logic [39:0] deferred_address[$];
    int deferred_pool[$];
    int requests_outstanding = 0;

    // spill ring as programmed
    longint ring_base = 0;
    int ring_size = 0;
    int ring_count = 0;
    int ring_next = 0;
    bit ring_ahead [int];
    int rows_bound = 0;

    // counts since the last core reset
    longint evictions = 0;
    longint probes_accepted = 0;
    longint requests = 0;
    longint moves = 0;
    longint new_spills = 0;
    longint spill_writes = 0;

    // generator settings
    bit ev_generate = 0;
    bit pr_generate = 0;
    int p_cold = 0;
    int p_grow = 0;
    int p_back = 700;
    int p_reuse = 0;
    int max_overflow = 3;
    bit allow_spill = 0;
    int cold_sets = 256;
    int p_probe = 0;
    int p_probe_recent = 500;
    int dw_ready_permille = 1000;
    int req_ready_permille = 1000;
    int wb_ready_permille = 1000;
    int force_dw = -1;
    int force_req = -1;
    int force_wb = -1;
    int fill_latency = -1;
    int fill_low = 20;
    int fill_high = 60;

    // drives, as the DUT sees them until the next edge
    bit ev_valid = 0;
    logic [39:0] ev_addr = '0;
    logic [511:0] ev_data = '0;
    int ev_pool = 0;
    Offer ev_current = null;
    bit pr_valid = 0;
    logic [39:0] pr_addr = '0;
    logic [7:0] pr_tag = '0;
    logic [7:0] next_tag = '0;
    Offer pr_current = null;
    bit dw_ready = 0;
    bit mf_req_ready = 0;
    bit mf_wb_ready = 0;
    bit mf_fill_valid = 0;
    logic [33:0] mf_fill_page = '0;
    logic [255:0] mf_fill_record = '0;

    // samples of the DUT outputs at this edge
    bit rst_n = 0;
    bit s_ev_ready;
    bit s_pr_ready;
    bit s_pr_rsp_valid;
    logic [7:0] s_pr_rsp_tag;
    logic [1:0] s_pr_rsp_kind;
    logic [2:0] s_pr_rsp_class;
    logic [36:0] s_pr_rsp_loc;
    logic [511:0] s_pr_rsp_data;
    bit s_dw_valid;
    logic [36:0] s_dw_loc;
    logic [2:0] s_dw_class;
    logic [511:0] s_dw_data;
    bit s_mf_req_valid;
    logic [33:0] s_mf_req_page;
    bit s_mf_wb_valid;
    logic [33:0] s_mf_wb_page;
    logic [255:0] s_mf_wb_record;
    bit unknown_control;
    bit unknown_data;

    // reset tracking
    bit core_quiet = 0;
    int core_low_edges = 0;
    longint core_release = -1000;
    bit enabled = 0;
    longint enable_change = 0;
    bit started = 0;

    // previous samples for protocol checks
    bit prev_dw_hold = 0;
    logic [36:0] prev_dw_loc;
    logic [2:0] prev_dw_class;
    logic [511:0] prev_dw_data;
    bit prev_req_hold = 0;
    logic [33:0] prev_req_page;
    bit prev_wb_hold = 0;
    logic [33:0] prev_wb_page;
    logic [255:0] prev_wb_record;

    // AHB side
    bit fabric_quiet = 0;
    int fabric_low_edges = 0;
    bit ahb_error_phase = 0;

    // measurements
    int latency_max = 0;
    longint window_evictions = 0;
    longint window_probes = 0;
    bit window_open = 0;
    longint window_cycles = 0;
    int drain_latency_max = 0;
    longint dw_transfers = 0;
    longint dw_ready_cycles = 0;
    logic [39:0] watch_address = '1;
    logic [33:0] trace_page = '1;

    function new();
      foreach (dram_ok[j]) begin
        dram_ok[j] = 0;
      end
    endfunction

    // ----------------------------------------------------------------
    // Utilities

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("CHECK FAILED at cycle %0d (%s): %s", cycle, test_name, message);
      end
    endfunction

    function longint unsigned random64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int random(int n);
      if (n <= 0) begin
        return 0;
      end
      return int'(random64() % longint'(n));
    endfunction

    function bit chance(int permille);
      return random(1000) < permille;
    endfunction

    function int units(int cls);
      return (cls == 7) ? 8 : cls;
    endfunction

    // case file fields
    function int pool_class(int index);
      return int'(pool_rows[1 + index * 10][2:0]);
    endfunction

    function logic [511:0] pool_data(int index);
      return pool_rows[1 + index * 10 + 1];
    endfunction

    function logic [511:0] pool_form(int index, int slot);
      return pool_rows[1 + index * 10 + 2 + slot];
    endfunction

    function bit pool_fits(int index, int slot);
      return pool_rows[1 + index * 10][32 + slot];
    endfunction

    // record fields
    function int slot_class(logic [255:0] record, int line);
      return int'(record[3 * line +: 3]);
    endfunction

    function longint record_base(logic [255:0] record);
      return longint'(record[225:192]);
    endfunction

    function bit entry_valid(logic [255:0] record, int k);
      return record[226 + 7 * k + 6];
    endfunction

    function int entry_line(logic [255:0] record, int k);
      return int'(record[226 + 7 * k +: 6]);
    endfunction

    function longint packed_location(logic [255:0] record, int line);
      longint location = record_base(record) * 8;
      for (int j = 0; j < line; j++) begin
        location += units(slot_class(record, j));
      end
      return location;
    endfunction

    function longint overflow_location(logic [255:0] record, int k);
      longint total = 0;
      for (int j = 0; j < 64; j++) begin
        total += units(slot_class(record, j));
      end
      return record_base(record) * 8 + 8 * ((total + 7) / 8) + 8 * k;
    endfunction

    function int overflow_entry(logic [255:0] record, int line);
      for (int k = 0; k < 4; k++) begin
        if (entry_valid(record, k) && entry_line(record, k) == line) begin
          return k;
        end
      end
      return -1;
    endfunction

    function int entries_used(logic [255:0] record);
      int used = 0;
      for (int k = 0; k < 4; k++) begin
        used += int'(entry_valid(record, k));
      end
      return used;
    endfunction

    // Equal as the layout sees it: a free entry may keep any line number.
    function bit same_record(logic [255:0] a, logic [255:0] b);
      if (a[225:0] != b[225:0] || a[255:254] != b[255:254]) begin
        return 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (entry_valid(a, k) != entry_valid(b, k)) begin
          return 0;
        end
        if (entry_valid(a, k) && entry_line(a, k) != entry_line(b, k)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Placement of a written line: returns the decision and fills in the rest.
    function int decide(logic [255:0] record, int line, int cls, bit spilled,
                        output logic [255:0] next, output longint location,
                        output int stored, output bit update);
      int slot = slot_class(record, line);
      int entry = overflow_entry(record, line);
      next = record;
      update = 0;
      if (entry >= 0) begin
        if (cls <= slot) begin
          next[226 + 7 * entry + 6] = 1'b0;
          location = packed_location(record, line);
          stored = slot;
          update = 1;
          return MOVE_BACK;
        end
        location = overflow_location(record, entry);
        stored = 7;
        return OVERFLOW;
      end
      if (spilled) begin
        location = -1;
        stored = 7;
        return SPILLED;
      end
      if (cls <= slot) begin
        location = packed_location(record, line);
        stored = slot;
        return SLOT;
      end
      for (int k = 0; k < 4; k++) begin
        if (!entry_valid(record, k)) begin
          next[226 + 7 * k +: 7] = {1'b1, 6'(line)};
          location = overflow_location(next, k);
          stored = 7;
          update = 1;
          return GROWN;
        end
      end
      location = -1;
      stored = 7;
      return SPILL;
    endfunction

    // DRAM store in 8-byte units
    function int dram_index(longint location);
      longint index = location - WINDOW;
      if (location >= RING_AREA_LOW && location < RING_AREA_LOW + RING_SLOTS_MAX * 8) begin
        index = RING_AREA - WINDOW + (location - RING_AREA_LOW);
      end
      if (index < 0 || index >= WINDOW_WORDS) begin
        return -1;
      end
      return int'(index);
    endfunction

    function void dram_store(longint location, int cls, logic [511:0] form);
      for (int k = 0; k < units(cls); k++) begin
        int index = dram_index(location + k);
        if (index < 0) begin
          fail($sformatf("write outside the memory window at %h", location + k));
          return;
        end
        dram[index] = form[64 * k +: 64];
        dram_ok[index] = 1;
      end
    endfunction

    function bit dram_holds(longint location, int cls, logic [511:0] form);
      for (int k = 0; k < units(cls); k++) begin
        int index = dram_index(location + k);
        if (index < 0 || !dram_ok[index] || dram[index] != form[64 * k +: 64]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit holds_version(Line line, int version, longint location, int cls);
      int index = line.pool[version];
      if (!pool_fits(index, cls)) begin
        return 0;
      end
      return dram_holds(location, cls, pool_form(index, cls));
    endfunction

    // where memory keeps a line now
    function void memory_place(Page page, Line line, output longint location, output int cls);
      int i = int'(line.address[5:0]);
      int entry;
      if (line.spill_location >= 0) begin
        location = line.spill_location;
        cls = 7;
        return;
      end
      entry = overflow_entry(page.memory_record, i);
      if (entry >= 0) begin
        location = overflow_location(page.memory_record, entry);
        cls = 7;
      end else begin
        location = packed_location(page.memory_record, i);
        cls = slot_class(page.memory_record, i);
      end
    endfunction

    function bit in_ring(longint location);
      return ring_size > 0 && location >= ring_base && location < ring_base + 8 * ring_size;
    endfunction

    // ----------------------------------------------------------------
    // Case files and the bench's own arithmetic against the model

    function void check_cases(logic [511:0] layout_rows[], logic [511:0] placement_rows[]);
      int rows;
      pool_count = int'(pool_rows[0][31:0]);
      if (pool_count == 0 || pool_count > POOL_MAX) begin
        fail("tests/cases/lines.hex is missing or too long");
        return;
      end
      for (int j = 0; j < pool_count; j++) begin
        int cls = pool_class(j);
        by_class[cls].push_back(j);
        if (pool_form(j, 7) != pool_data(j) || !pool_fits(j, 7) || !pool_fits(j, cls) ||
            (cls > 0 && pool_fits(j, cls - 1))) begin
          fail($sformatf("line case %0d is inconsistent", j));
        end
      end
      if (by_class[0].size() == 0 || by_class[7].size() == 0) begin
        fail("line cases lack zero or raw lines");
      end

      rows = int'(layout_rows[0][31:0]);
      for (int r = 0; r < rows; r++) begin
        logic [255:0] record = layout_rows[1 + 10 * r][255:0];
        for (int n = 0; n < 68; n++) begin
          longint expected = longint'(layout_rows[2 + 10 * r + n / 8][64 * (n % 8) +: 64]);
          longint got = (n < 64) ? packed_location(record, n) : overflow_location(record, n - 64);
          if (got != expected) begin
            fail($sformatf("layout case %0d slot %0d: bench gives %h, model %h", r, n, got, expected));
          end
        end
      end

      rows = int'(placement_rows[0][31:0]);
      for (int r = 0; r < rows; r++) begin
        logic [255:0] earlier = placement_rows[1 + 4 * r][255:0];
        logic [511:0] fields = placement_rows[2 + 4 * r];
        logic [511:0] expected = placement_rows[3 + 4 * r];
        logic [255:0] after = placement_rows[4 + 4 * r][255:0];
        logic [255:0] next;
        longint location;
        int stored;
        bit update;
        int decision = decide(earlier, int'(fields[5:0]), int'(fields[10:8]), fields[16], next, location,
                              stored, update);
        if (decision != int'(expected[2:0]) || stored != int'(expected[10:8]) || update != expected[12] ||
            !same_record(next, after) ||
            (decision != SPILL && decision != SPILLED && location != longint'(expected[100:64]))) begin
          fail($sformatf("placement case %0d: bench decides %0d at %h, model %0d at %h", r, decision, location,
                         expected[2:0], expected[100:64]));
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Pages

    function int pick_class_upto(int slot);
      int weights[8] = '{1, 2, 4, 4, 0, 4, 0, 4};
      int total = 0;
      int pick;
      for (int c = 0; c <= slot; c++) begin
        total += weights[c];
      end
      pick = random(total);
      for (int c = 0; c <= slot; c++) begin
        if (pick < weights[c]) begin
          return c;
        end
        pick -= weights[c];
      end
      return 0;
    endfunction

    function int pick_pool_of(int cls);
      return by_class[cls][random(by_class[cls].size())];
    endfunction

    function int pick_fit(int slot);
      return pick_pool_of(pick_class_upto(slot));
    endfunction

    function int pick_above(int slot);
      int choices[$];
      for (int c = slot + 1; c < 8; c++) begin
        if (by_class[c].size() > 0) begin
          choices.push_back(c);
        end
      end
      if (choices.size() == 0) begin
        return pick_pool_of(7);
      end
      return pick_pool_of(choices[random(choices.size())]);
    endfunction

    function int pick_slot(int style);
      int pick = random(100);
      if (style == UNIFORM) begin
        return 5;
      end
      if (style == SMALL) begin
        return (pick < 30) ? 0 : (pick < 60) ? 1 : (pick < 85) ? 2 : 3;
      end
      if (style == WIDE) begin
        return 5;
      end
      if (pick < 4) return 0;
      if (pick < 12) return 1;
      if (pick < 36) return 2;
      if (pick < 60) return 3;
      if (pick < 66) return 4;
      if (pick < 88) return 5;
      if (pick < 94) return 6;
      return 7;
    endfunction

    function Page create_page(logic [33:0] number, int style);
      Page page = new;
      logic [255:0] record = '0;
      longint start;
      int chosen[$];
      int used = 0;
      if (pages.exists(number)) begin
        return pages[number];
      end
      if (next_region >= REGIONS) begin
        fail("bench ran out of memory regions");
        finished = 1;
        return pages[page_list[0].number];
      end
      page.number = number;
      page.region = next_region++;
      page.style = style;
      start = WINDOW + longint'(page.region) * REGION_UNITS;
      for (int i = 0; i < 64; i++) begin
        record[3 * i +: 3] = 3'(pick_slot(style));
      end
      record[225:192] = 34'(start / 8);
      record[255:254] = 2'(random(4));
      if (style == FULL) begin
        used = 4;
      end else if (style == MIXED) begin
        used = chance(250) ? 1 : chance(100) ? 2 : 0;
      end
      while (chosen.size() < used) begin
        int line = random(64);
        bit seen = 0;
        foreach (chosen[j]) begin
          seen |= chosen[j] == line;
        end
        if (!seen) begin
          chosen.push_back(line);
        end
      end
      for (int k = 0; k < 4; k++) begin
        record[226 + 7 * k +: 7] = (k < used) ? {1'b1, 6'(chosen[k])} : {1'b0, 6'(random(64))};
      end
      page.record = record;
      page.memory_record = record;
      for (int i = 0; i < 64; i++) begin
        Line line = new;
        int slot = slot_class(record, i);
        int entry = overflow_entry(record, i);
        int index;
        line.address = {number, 6'(i)};
        line.spill_location = -1;
        if (entry >= 0) begin
          index = pick_above(slot);
          dram_store(overflow_location(record, entry), 7, pool_form(index, 7));
          if (slot > 0) begin
            int stale = pick_fit(slot);
            dram_store(packed_location(record, i), slot, pool_form(stale, slot));
          end
        end else begin
          index = pick_fit(slot);
          if (slot > 0) begin
            dram_store(packed_location(record, i), slot, pool_form(index, slot));
          end
        end
        line.pool.push_back(index);
        line.writes.push_back(null);
        page.lines[i] = line;
      end
      pages[number] = page;
      page_list.push_back(page);
      return page;
    endfunction

    function Page new_page(int set, int style);
      logic [33:0] number;
      do begin
        number = {26'(random64()), 8'(set)};
      end while (pages.exists(number) || number == 0);
      return create_page(number, style);
    endfunction

    function void make_hot(int count, int style);
      for (int j = 0; j < count; j++) begin
        hot.push_back(new_page(j % 256, style));
      end
    endfunction

    function Line line_of(logic [39:0] address);
      if (!pages.exists(address[39:6])) begin
        return null;
      end
      return pages[address[39:6]].lines[address[5:0]];
    endfunction

    // a line of the page in or out of overflow with its slot class in a range, not in `avoid`
    function int find_line(Page page, bit in_overflow, int low, int high, int avoid[$]);
      int start = random(64);
      for (int n = 0; n < 64; n++) begin
        int i = (start + n) % 64;
        int slot = slot_class(page.record, i);
        bit taken = 0;
        foreach (avoid[j]) begin
          taken |= avoid[j] == i;
        end
        if (!taken && (overflow_entry(page.record, i) >= 0) == in_overflow && slot >= low && slot <= high &&
            !page.lines[i].spilled) begin
          return i;
        end
      end
      return -1;
    endfunction

    // data for an offered line, chosen against the record as it will be when the line is accepted
    function int choose_data(logic [39:0] address, int intent, int given);
      Page page = pages[address[39:6]];
      int i = int'(address[5:0]);
      int slot = slot_class(page.record, i);
      case (intent)
        GROW: return (slot < 7) ? pick_above(slot) : pick_fit(slot);
        ZERO: return pick_pool_of(0);
        RAW: return pick_pool_of(7);
        GIVEN: return given;
        CHANGE: begin
          if (overflow_entry(page.record, i) >= 0 || slot == 7 || entries_used(page.record) >= 3) begin
            return pick_fit(slot);
          end
          return pick_above(slot);
        end
        default: return pick_fit(slot);
      endcase
    endfunction

    // A write that will take a new spill slot must not carry the data of another line
    // that waits for one, since the bench binds a new spill write to its line by the data.
    function bit spill_clash(logic [39:0] address, int index);
      Page page = pages[address[39:6]];
      Line line = page.lines[address[5:0]];
      logic [255:0] next;
      longint location;
      int stored;
      bit update;
      int decision;
      if (line.spill_location >= 0) begin
        return 0;
      end
      decision = decide(page.record, int'(address[5:0]), pool_class(index), line.spilled, next, location, stored,
                        update);
      if (decision != SPILL && decision != SPILLED) begin
        return 0;
      end
      foreach (unbound_spills[j]) begin
        if (unbound_spills[j] != line) begin
          foreach (unbound_spills[j].spill_queue[k]) begin
            if (pool_data(unbound_spills[j].spill_queue[k].pool) == pool_data(index)) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function int choose_apart(logic [39:0] address, int intent, int given);
      int index = choose_data(address, intent, given);
      for (int tries = 0; tries < 40 && intent != GIVEN && spill_clash(address, index); tries++) begin
        index = (tries < 20) ? choose_data(address, intent, given) : pick_pool_of(7);
      end
      return index;
    endfunction

    function Offer offer_eviction(logic [39:0] address, int intent, int given = 0, longint not_before = 0);
      Offer offer = new;
      offer.address = address;
      offer.intent = intent;
      offer.pool = given;
      offer.not_before = not_before;
      ev_offers.push_back(offer);
      return offer;
    endfunction

    function Offer offer_probe(logic [39:0] address, longint not_before = 0);
      Offer offer = new;
      offer.address = address;
      offer.not_before = not_before;
      pr_offers.push_back(offer);
      return offer;
    endfunction

    // ----------------------------------------------------------------
    // Acceptance of an eviction

    function void accept_eviction(logic [39:0] address, int index);
      Page page;
      Line line;
      Write write;
      logic [255:0] next;
      bit update;
      int i = int'(address[5:0]);
      if (!pages.exists(address[39:6])) begin
        fail($sformatf("accepted a line of an unknown page %h", address));
        return;
      end
      page = pages[address[39:6]];
      line = page.lines[i];
      if (page == held) begin
        deferred_address.push_back(address);
        deferred_pool.push_back(index);
        evictions++;
        return;
      end
      if (!enabled && cycle - enable_change > 16) begin
        fail($sformatf("line %h accepted while the core is disabled", address));
      end
      write = new;
      write.id = next_write_id++;
      write.address = address;
      write.version = line.pool.size();
      write.pool = index;
      write.accepted = cycle;
      write.location = -1;
      write.decision = decide(page.record, i, pool_class(index), line.spilled, next,
                              write.location, write.stored, update);
      if (write.decision == SPILL || write.decision == SPILLED) begin
        write.spill = 1;
        write.location = line.spill_location;
      end
      if (write.decision == SPILL) begin
        line.spilled = 1;
        new_spills++;
      end
      write.nothing = !write.spill && write.stored == 0;
      if (update) begin
        Update record_update = new;
        record_update.record = next;
        record_update.page = page.number;
        record_update.has_write = !write.nothing;
        record_update.write_id = write.id;
        write.update = record_update;
        page.updates.push_back(record_update);
        page.record = next;
        page.pending++;
        updates_pending++;
        moves++;
      end
      if (!write.nothing) begin
        all_writes[write.id] = write;
        page.pending++;
        writes_pending++;
        if (write.spill) begin
          spill_writes++;
          line.spill_queue.push_back(write);
          if (line.spill_location < 0) begin
            bit listed = 0;
            foreach (unbound_spills[j]) begin
              listed |= unbound_spills[j] == line;
            end
            if (!listed) begin
              unbound_spills.push_back(line);
            end
          end
        end else begin
          if (!slots.exists(write.location)) begin
            Slot slot = new;
            slots[write.location] = slot;
          end
          slots[write.location].queue.push_back(write);
        end
      end
      if (page.number == trace_page) begin
        $display("trace %0d: accept line %h version %0d class %0d: decision %0d at %h class %0d, update %0d", cycle,
                 address, write.version, pool_class(index), write.decision, write.location, write.stored, update);
      end
      line.pool.push_back(index);
      line.writes.push_back(write);
      evictions++;
      if (window_open) begin
        window_evictions++;
      end
      recent.push_back(line);
      if (recent.size() > 64) begin
        void'(recent.pop_front());
      end
    endfunction

    function void finish_write(Write write);
      Page page = pages[write.address[39:6]];
      all_writes.delete(write.id);
      page.pending--;
      writes_pending--;
      if (write.address == watch_address && int'(cycle - write.accepted) > drain_latency_max) begin
        drain_latency_max = int'(cycle - write.accepted);
      end
    endfunction

    // ----------------------------------------------------------------
    // DRAM writes, record write-throughs, requests and probe answers

    function void check_line_order(Write write);
      Line line = line_of(write.address);
      for (int v = write.version - 1; v >= 0; v--) begin
        Write older = line.writes[v];
        if (older != null && all_writes.exists(older.id)) begin
          fail($sformatf("dw_ write of line %h version %0d went ahead of version %0d", write.address,
                         write.version, v));
          return;
        end
      end
    endfunction

    function void spill_seen(longint location, int cls, logic [511:0] data);
      Line line;
      Write write;
      if (cls != 7) begin
        fail($sformatf("spill write at %h has class %0d, not raw", location, cls));
      end
      if (ring_lines.exists(location)) begin
        line = ring_lines[location];
        if (line.spill_queue.size() == 0) begin
          fail($sformatf("unexpected write to spill slot %h of line %h", location, line.address));
          return;
        end
      end else begin
        // Slots are taken in E3 order and written in drain order, so a new spill write
        // may land on any slot that a line still waiting for its first one can have taken.
        longint lowest = ring_base + 8 * (ring_next % ring_size);
        int offset = int'(((location - ring_base) / 8 - ring_next % ring_size + ring_size) % ring_size);
        int window = unbound_spills.size() + ring_ahead.num();
        int found = -1;
        int candidates = 0;
        if ((location - ring_base) % 8 != 0 || offset >= window || ring_ahead.exists(ring_next + offset)) begin
          fail($sformatf("new spill at %h is not one of the %0d ring slots from %h that can have been taken",
                         location, window, lowest));
        end

        // The offers keep the data of lines waiting to spill apart, so one line matches.
        foreach (unbound_spills[j]) begin
          if (unbound_spills[j].spill_queue.size() > 0 &&
              pool_data(unbound_spills[j].spill_queue[0].pool) == data) begin
            found = (found < 0) ? j : found;
            candidates++;
          end
        end
        if (found < 0) begin
          fail($sformatf("spill write at %h matches no line waiting to spill", location));
          return;
        end
        if (candidates > 1) begin
          fail($sformatf("spill write at %h matches %0d lines waiting to spill", location, candidates));
        end
        line = unbound_spills[found];
        unbound_spills.delete(found);
        line.spill_location = location;
        ring_lines[location] = line;
        ring_count++;
        ring_ahead[ring_next + offset] = 1;
        while (ring_ahead.exists(ring_next)) begin
          ring_ahead.delete(ring_next);
          ring_next++;
        end
        rows_bound++;
        if (rows_bound > 16) begin
          fail("more than 16 spill rows in use");
        end
        foreach (line.spill_queue[j]) begin
          line.spill_queue[j].location = location;
        end
      end
      write = line.spill_queue.pop_front();
      check_line_order(write);
      if (data != pool_form(write.pool, 7)) begin
        fail($sformatf("spill write of line %h at %h carries other data", line.address, location));
      end
      dram_store(location, 7, data);
      finish_write(write);
    endfunction

    function void dram_write_seen(longint location, int cls, logic [511:0] data);
      Write write;
      if (cls == 0) begin
        fail($sformatf("dw_ transfer of class 0 at %h", location));
      end
      if (!slots.exists(location) || slots[location].queue.size() == 0) begin
        if (in_ring(location)) begin
          spill_seen(location, cls, data);
        end else begin
          fail($sformatf("unexpected dw_ write at %h class %0d", location, cls));
        end
        return;
      end
      write = slots[location].queue.pop_front();
      if (slots[location].queue.size() == 0) begin
        slots.delete(location);
      end
      check_line_order(write);
      if (cls != write.stored || data != pool_form(write.pool, write.stored)) begin
        fail($sformatf("dw_ at %h: line %h version %0d expects class %0d %h..., got class %0d %h...",
                       location, write.address, write.version, write.stored,
                       pool_form(write.pool, write.stored)[127:0], cls, data[127:0]));
      end
      dram_store(location, cls, data);
      finish_write(write);
    endfunction

    function void write_through_seen(logic [33:0] number, logic [255:0] record);
      Page page;
      Update head;
      if (!pages.exists(number)) begin
        fail($sformatf("write-through of unknown page %h", number));
        return;
      end
      page = pages[number];
      if (page.updates.size() == 0) begin
        fail($sformatf("unexpected write-through of page %h", number));
        return;
      end
      head = page.updates.pop_front();
      if (number == trace_page) begin
        $display("trace %0d: write-through %h", cycle, record);
      end
      if (!same_record(head.record, record)) begin
        fail($sformatf("write-through of page %h: expected %h, got %h", number, head.record, record));
      end
      if (head.has_write && all_writes.exists(head.write_id)) begin
        fail($sformatf("write-through of page %h sent before its data write", number));
      end
      page.memory_record = record;
      page.written_at = cycle;
      page.pending--;
      updates_pending--;
    endfunction

    function void request_seen(logic [33:0] number);
      Page page;
      Fill fill;
      if (!pages.exists(number)) begin
        fail($sformatf("request for unknown page %h", number));
        return;
      end
      page = pages[number];
      if (page.requested) begin
        fail($sformatf("second request for page %h before its fill", number));
      end
      foreach (page.updates[j]) begin
        if (page.updates[j].has_write && !all_writes.exists(page.updates[j].write_id)) begin
          fail($sformatf("request for page %h while its write-through is still queued", number));
        end
      end
      if (s_mf_wb_valid && s_mf_wb_page == number) begin
        fail($sformatf("request for page %h beside its own write-through", number));
      end
      if (number == trace_page) begin
        $display("trace %0d: request, memory holds %h", cycle, page.memory_record);
      end
      requests_outstanding++;
      if (requests_outstanding > 8) begin
        fail("more than eight record requests outstanding");
      end
      page.requested = 1;
      page.requested_at = cycle;
      page.requests++;
      requests++;
      fill = new;
      fill.page = number;
      fill.record = page.memory_record;
      fill.due = cycle + ((fill_latency >= 0) ? fill_latency : fill_low + random(fill_high - fill_low + 1));
      fills.push_back(fill);
    endfunction

    function Probe probe_accepted(logic [39:0] address, logic [7:0] tag);
      Probe probe = new;
      Line line = line_of(address);
      probe.tag = tag;
      probe.address = address;
      probe.accepted = cycle;
      probe.oldest = (line == null) ? 0 : line.pool.size() - 1;
      probe.spill_location = (line == null) ? -1 : line.spill_location;
      probes.push_back(probe);
      probes_accepted++;
      if (window_open) begin
        window_probes++;
      end
      return probe;
    endfunction

    function void answer_seen(logic [7:0] tag, int kind, int cls, longint location, logic [511:0] data);
      Probe probe;
      Line line;
      Page page;
      bit ok = 0;
      if (probes.size() == 0) begin
        fail("probe answer with no probe outstanding");
        return;
      end
      probe = probes.pop_front();
      probe.answered = 1;
      probe.kind = kind;
      probe.cls = cls;
      probe.location = location;
      probe.latency = int'(cycle - probe.accepted);
      if (tag != probe.tag) begin
        fail($sformatf("probe answer tag %h, expected %h (answers out of order)", tag, probe.tag));
      end
      line = line_of(probe.address);
      if (line == null) begin
        return;
      end
      page = pages[probe.address[39:6]];

      // A row that stood from the acceptance to the answer was seen by the search.
      if (line.spill_location >= 0 && line.spill_location == probe.spill_location && kind == 2 &&
          (location != line.spill_location || cls != 7)) begin
        fail($sformatf("location answer for %h gives %h class %0d, its spill row holds %h", probe.address,
                       location, cls, line.spill_location));
      end
      case (kind)
        1: begin
          for (int v = probe.oldest; v < line.pool.size() && !ok; v++) begin
            if (pool_fits(line.pool[v], cls) && data == pool_form(line.pool[v], cls)) begin
              Write write = line.writes[v];
              if (location == 0) begin
                ok = cls == 7;
              end else if (write != null) begin
                if (write.spill) begin
                  ok = cls == 7 && (write.location < 0 ? in_ring(location) : location == write.location);
                end else begin
                  ok = cls == write.stored && location == write.location;
                end
              end
            end
          end
          // a line of a held page waits raw for the release
          foreach (deferred_address[j]) begin
            ok |= location == 0 && cls == 7 && deferred_address[j] == probe.address &&
                  data == pool_form(deferred_pool[j], 7);
          end
          if (!ok) begin
            fail($sformatf("forward for %h (class %0d at %h) is no stored form of version %0d or newer",
                           probe.address, cls, location, probe.oldest));
          end
        end
        2: begin
          if (data != 0) begin
            fail($sformatf("location answer for %h carries data", probe.address));
          end
          for (int v = probe.oldest; v < line.pool.size() && !ok; v++) begin
            ok = holds_version(line, v, location, cls);
          end
          if (!ok) begin
            fail($sformatf("location answer for %h points at %h class %0d, which holds no version %0d or newer",
                           probe.address, location, cls, probe.oldest));
          end
        end
        0: begin
          longint place;
          int place_class;
          if (data != 0 || cls != 0 || location != 0) begin
            fail($sformatf("miss answer for %h carries class %0d, location %h or data", probe.address, cls,
                           location));
          end
          if (line.spill_location >= 0) begin
            fail($sformatf("miss answer for %h, which is in the spill table", probe.address));
          end
          memory_place(page, line, place, place_class);
          for (int v = probe.oldest; v < line.pool.size() && !ok; v++) begin
            ok = holds_version(line, v, place, place_class);
          end
          if (!ok) begin
            fail($sformatf("miss answer for %h, but memory (%h class %0d) holds no version %0d or newer",
                           probe.address, place, place_class, probe.oldest));
          end
        end
        default: fail($sformatf("probe answer kind %0d", kind));
      endcase
    endfunction

    // ----------------------------------------------------------------
    // Core reset: drop what was in flight and take memory as it is

    function void core_flush();
      slots.delete();
      ring_lines.delete();
      unbound_spills.delete();
      probes.delete();
      fills.delete();
      all_writes.delete();
      ev_offers.delete();
      pr_offers.delete();
      ev_current = null;
      pr_current = null;
      ev_valid = 0;
      pr_valid = 0;
      mf_fill_valid = 0;
      writes_pending = 0;
      updates_pending = 0;
      requests_outstanding = 0;
      rows_bound = 0;
      ring_count = 0;
      ring_next = 0;
      ring_ahead.delete();
      ring_size = 0;
      ring_base = 0;
      foreach (page_list[p]) begin
        Page page = page_list[p];
        page.updates.delete();
        page.pending = 0;
        page.requested = 0;
        page.record = page.memory_record;
        for (int i = 0; i < 64; i++) begin
          Line line = page.lines[i];
          longint location;
          int cls;
          int keep = -1;
          line.spill_location = -1;
          line.spilled = 0;
          line.spill_queue.delete();
          memory_place(page, line, location, cls);
          for (int v = line.pool.size() - 1; v >= 0 && keep < 0; v--) begin
            if (holds_version(line, v, location, cls)) begin
              keep = v;
            end
          end
          if (keep < 0) begin
            fail($sformatf("after a core reset memory holds no version of line %h", line.address));
            keep = line.pool.size() - 1;
          end
          while (line.pool.size() > keep + 1) begin
            void'(line.pool.pop_back());
            void'(line.writes.pop_back());
          end
        end
      end
      evictions = 0;
      probes_accepted = 0;
      requests = 0;
      moves = 0;
      new_spills = 0;
      spill_writes = 0;
      enabled = 0;
      enable_change = cycle;
    endfunction

    // ----------------------------------------------------------------
    // Generated offers

    function logic [39:0] random_line_address();
      Page page;
      int tries = 0;
      do begin
        page = hot[random(hot.size())];
        tries++;
      end while (page.busy && tries < 20);
      return {page.number, 6'(random(64))};
    endfunction

    function bit generate_eviction(output logic [39:0] address, output int index);
      Page page;
      Line line;
      int intent = FIT;
      int slot;
      if (hot.size() == 0) begin
        return 0;
      end
      if (chance(p_cold)) begin
        page = new_page(random(cold_sets), MIXED);
        address = {page.number, 6'(random(64))};
      end else if (recent.size() > 0 && chance(p_reuse)) begin
        address = recent[random(recent.size())].address;
        if (pages[address[39:6]].busy) begin
          address = random_line_address();
        end
      end else begin
        address = random_line_address();
      end
      page = pages[address[39:6]];
      if (page.busy) begin
        return 0;
      end
      line = page.lines[address[5:0]];
      slot = slot_class(page.record, int'(address[5:0]));
      if (overflow_entry(page.record, int'(address[5:0])) >= 0 || line.spilled) begin
        intent = chance(p_back) ? FIT : GROW;
      end else if (slot < 7 && chance(p_grow) &&
                   (entries_used(page.record) < max_overflow || (allow_spill && page.style == FULL))) begin
        intent = GROW;
      end
      index = choose_apart(address, intent, 0);
      return 1;
    endfunction

    function bit generate_probe(output logic [39:0] address);
      if (hot.size() == 0) begin
        return 0;
      end
      if (recent.size() > 0 && chance(p_probe_recent)) begin
        address = recent[random(recent.size())].address;
      end else begin
        address = random_line_address();
      end
      return 1;
    endfunction

    // ----------------------------------------------------------------
    // One clk edge: monitors first, then the next drive

    function void step();
      logic [39:0] address;
      int index;
      bit offered;
      int due[$];
      cycle++;

      // core reset
      if (!rst_n) begin
        core_low_edges++;
        if (core_low_edges == CORE_GRACE) begin
          core_flush();
          core_quiet = 1;
        end
      end else begin
        if (core_quiet) begin
          core_release = cycle;
        end
        core_quiet = 0;
        core_low_edges = 0;
      end

      if (started && !core_quiet) begin
        if (unknown_control) begin
          fail("unknown value on a core-side control output");
        end
        if (unknown_data) begin
          fail("unknown value on a core-side data output");
        end

        // held offers
        if (prev_dw_hold && !(s_dw_valid && s_dw_loc == prev_dw_loc && s_dw_class == prev_dw_class &&
                              s_dw_data == prev_dw_data)) begin
          fail("dw_ offer dropped or changed before dw_ready");
        end
        if (prev_req_hold && !(s_mf_req_valid && s_mf_req_page == prev_req_page)) begin
          fail("mf_req_ offer dropped or changed before mf_req_ready");
        end
        if (prev_wb_hold && !(s_mf_wb_valid && s_mf_wb_page == prev_wb_page && s_mf_wb_record == prev_wb_record)) begin
          fail("mf_wb_ offer dropped or changed before mf_wb_ready");
        end

        // readies after a core reset
        if (cycle - core_release < TAG_INIT_CYCLES && (s_ev_ready || s_pr_ready)) begin
          fail("ev_ready or pr_ready high during the tag init after a core reset");
        end
        if (s_ev_ready && !enabled && cycle - enable_change > 16) begin
          fail("ev_ready high while the core is disabled");
        end

        // transfers
        if (pr_valid && s_pr_ready) begin
          Probe probe = probe_accepted(pr_addr, pr_tag);
          if (pr_current != null) begin
            pr_current.probe = probe;
          end
        end
        if (ev_valid && s_ev_ready) begin
          accept_eviction(ev_addr, ev_pool);
          if (ev_current != null) begin
            ev_current.accepted = cycle;
          end
        end
        if (dw_ready) begin
          dw_ready_cycles++;
        end
        if (s_dw_valid && dw_ready) begin
          dw_transfers++;
          dram_write_seen(longint'(s_dw_loc), int'(s_dw_class), s_dw_data);
        end
        if (s_mf_wb_valid && mf_wb_ready) begin
          write_through_seen(s_mf_wb_page, s_mf_wb_record);
        end
        if (s_mf_req_valid && mf_req_ready) begin
          request_seen(s_mf_req_page);
        end
        if (s_pr_rsp_valid) begin
          answer_seen(s_pr_rsp_tag, int'(s_pr_rsp_kind), int'(s_pr_rsp_class), longint'(s_pr_rsp_loc),
                      s_pr_rsp_data);
        end
      end else if (started && core_quiet) begin
        if (s_ev_ready || s_pr_ready || s_dw_valid || s_mf_req_valid || s_mf_wb_valid || s_pr_rsp_valid) begin
          fail("a core-side port is active during the core reset");
        end
      end

      prev_dw_hold = !core_quiet && rst_n && s_dw_valid && !dw_ready;
      prev_dw_loc = s_dw_loc;
      prev_dw_class = s_dw_class;
      prev_dw_data = s_dw_data;
      prev_req_hold = !core_quiet && rst_n && s_mf_req_valid && !mf_req_ready;
      prev_req_page = s_mf_req_page;
      prev_wb_hold = !core_quiet && rst_n && s_mf_wb_valid && !mf_wb_ready;
      prev_wb_page = s_mf_wb_page;
      prev_wb_record = s_mf_wb_record;
      if (window_open) begin
        window_cycles++;
      end
      if (core_quiet) begin
        return;
      end

      // fills, one a cycle, in any order among those due
      mf_fill_valid = 0;
      foreach (fills[j]) begin
        if (fills[j].due <= cycle) begin
          due.push_back(j);
        end
      end
      if (due.size() > 0) begin
        int pick = due[random(due.size())];
        Fill fill = fills[pick];
        fills.delete(pick);
        mf_fill_valid = 1;
        mf_fill_page = fill.page;
        mf_fill_record = fill.record;
        pages[fill.page].requested = 0;
        requests_outstanding--;
      end

      // ready inputs
      dw_ready = (force_dw >= 0) ? force_dw[0] : chance(dw_ready_permille);
      mf_req_ready = (force_req >= 0) ? force_req[0] : chance(req_ready_permille);
      mf_wb_ready = (force_wb >= 0) ? force_wb[0] : chance(wb_ready_permille);

      // eviction offer
      if (!ev_valid || s_ev_ready) begin
        offered = 0;
        ev_current = null;
        if (ev_offers.size() > 0) begin
          if (ev_offers[0].not_before <= cycle) begin
            Offer offer = ev_offers.pop_front();
            index = choose_apart(offer.address, offer.intent, offer.pool);
            address = offer.address;
            ev_current = offer;
            offered = 1;
          end
        end else if (ev_generate) begin
          offered = generate_eviction(address, index);
        end
        ev_valid = offered;
        if (offered) begin
          ev_addr = address;
          ev_data = pool_data(index);
          ev_pool = index;
        end
      end

      // probe offer
      if (!pr_valid || s_pr_ready) begin
        offered = 0;
        pr_current = null;
        if (pr_offers.size() > 0) begin
          if (pr_offers[0].not_before <= cycle) begin
            Offer offer = pr_offers.pop_front();
            address = offer.address;
            pr_current = offer;
            offered = 1;
          end
        end else if (pr_generate && chance(p_probe)) begin
          offered = generate_probe(address);
        end
        pr_valid = offered;
        if (offered) begin
          pr_addr = address;
          pr_tag = next_tag;
          next_tag = next_tag + 1;
        end
      end

      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
        finished = 1;
      end
      if (errors >= 200) begin
        finished = 1;
      end
    endfunction

    // One hclk edge: AHB protocol and interrupt checks
    function void hstep(bit hresetn, bit hreadyout, bit hresp, bit irq, bit unknown);
      if (!hresetn) begin
        fabric_low_edges++;
        if (fabric_low_edges >= GRACE) begin
          fabric_quiet = 1;
        end
      end else begin
        fabric_low_edges = 0;
        fabric_quiet = 0;
      end
      if (started && hresetn) begin
        if (unknown) begin
          fail("unknown value on an AHB output");
        end
        if (hresp && hreadyout && !ahb_error_phase) begin
          fail("ERROR response without its first cycle");
        end
      end
      if (started && fabric_quiet && irq) begin
        fail("ahb_irq high during the fabric reset");
      end
      ahb_error_phase = hresp && !hreadyout;
    endfunction

    // ----------------------------------------------------------------
    // Software's share that needs no clock

    function bit offered(Page page);
      foreach (ev_offers[j]) begin
        if (ev_offers[j].address[39:6] == page.number) begin
          return 1;
        end
      end
      return ev_valid && ev_addr[39:6] == page.number;
    endfunction

    function bit traffic_quiet();
      return writes_pending == 0 && updates_pending == 0 && probes.size() == 0 && fills.size() == 0 &&
             ev_offers.size() == 0 && pr_offers.size() == 0 && !ev_valid && !pr_valid;
    endfunction

    function void report_waiting(string where, int limit);
      fail($sformatf("%s: not drained after %0d cycles (%0d writes, %0d write-throughs, %0d probes, %0d fills)",
                     where, limit, writes_pending, updates_pending, probes.size(), fills.size()));
      foreach (all_writes[id]) begin
        $display("  waiting write: line %h version %0d location %h class %0d accepted at %0d",
                 all_writes[id].address, all_writes[id].version, all_writes[id].location,
                 all_writes[id].stored, all_writes[id].accepted);
      end
    endfunction

    function bit page_spilled(Page page);
      for (int i = 0; i < 64; i++) begin
        if (page.lines[i].spilled) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Software rewrites a quiet page: every line that sits in overflow or in the spill ring
    // gets a raw slot in a new region, and the spill rows of the page are released.
    function void rewrite_page(Page page);
      logic [255:0] record = page.memory_record;
      longint start;
      if (next_region >= REGIONS) begin
        fail("bench ran out of memory regions");
        finished = 1;
        return;
      end
      page.region = next_region++;
      start = WINDOW + longint'(page.region) * REGION_UNITS;
      for (int i = 0; i < 64; i++) begin
        Line line = page.lines[i];
        longint location;
        int cls;
        memory_place(page, line, location, cls);
        if (!holds_version(line, line.pool.size() - 1, location, cls)) begin
          fail($sformatf("line %h: memory at %h class %0d does not hold its newest version", line.address,
                         location, cls));
        end
        if (cls == 7 || !pool_fits(line.pool[line.pool.size() - 1], slot_class(record, i))) begin
          record[3 * i +: 3] = 3'd7;
        end
      end
      for (int k = 0; k < 4; k++) begin
        record[226 + 7 * k + 6] = 1'b0;
      end
      record[225:192] = 34'(start / 8);
      for (int i = 0; i < 64; i++) begin
        Line line = page.lines[i];
        int slot = slot_class(record, i);
        if (slot > 0) begin
          dram_store(packed_location(record, i), slot, pool_form(line.pool[line.pool.size() - 1], slot));
        end
        if (line.spill_location >= 0) begin
          ring_lines.delete(line.spill_location);
          rows_bound--;
          line.spill_location = -1;
        end
        line.spilled = 0;
      end
      page.memory_record = record;
      page.record = record;
    endfunction

    // The invalidate's busy flag has fallen: every write of the page not yet accepted is
    // held in the block, so its placement is undone here and made again after the release.
    function void hold_start(Page page);
      Write undone[$];
      held = page;
      foreach (all_writes[id]) begin
        if (all_writes[id].address[39:6] == page.number) begin
          undone.push_back(all_writes[id]);
        end
      end
      // a move back with nothing to store has only its record update left
      foreach (page.updates[k]) begin
        if (!page.updates[k].has_write) begin
          for (int i = 0; i < 64; i++) begin
            foreach (page.lines[i].writes[v]) begin
              if (page.lines[i].writes[v] != null && page.lines[i].writes[v].id == page.updates[k].write_id) begin
                undone.push_back(page.lines[i].writes[v]);
              end
            end
          end
        end
      end
      undone.sort(write) with (write.id);
      foreach (undone[j]) begin
        deferred_address.push_back(undone[j].address);
        deferred_pool.push_back(undone[j].pool);
      end
      for (int j = undone.size() - 1; j >= 0; j--) begin
        Write write = undone[j];
        Line line = line_of(write.address);
        if (line.writes[line.writes.size() - 1] != write) begin
          fail($sformatf("held write of line %h is not its newest", write.address));
        end
        void'(line.pool.pop_back());
        void'(line.writes.pop_back());
        if (write.spill) begin
          foreach (line.spill_queue[k]) begin
            if (line.spill_queue[k] == write) begin
              line.spill_queue.delete(k);
              break;
            end
          end
          if (line.spill_location < 0 && line.spill_queue.size() == 0) begin
            foreach (unbound_spills[k]) begin
              if (unbound_spills[k] == line) begin
                unbound_spills.delete(k);
                break;
              end
            end
            line.spilled = 0;
          end
          spill_writes--;
          if (write.decision == SPILL) begin
            new_spills--;
          end
        end else if (!write.nothing) begin
          Slot slot = slots[write.location];
          foreach (slot.queue[k]) begin
            if (slot.queue[k] == write) begin
              slot.queue.delete(k);
              break;
            end
          end
          if (slot.queue.size() == 0) begin
            slots.delete(write.location);
          end
        end
        if (write.update != null) begin
          foreach (page.updates[k]) begin
            if (page.updates[k] == write.update) begin
              page.updates.delete(k);
              break;
            end
          end
          updates_pending--;
          page.pending--;
          moves--;
        end
        if (!write.nothing) begin
          all_writes.delete(write.id);
          writes_pending--;
          page.pending--;
        end
      end
      if (page.updates.size() != 0) begin
        fail($sformatf("page %h: %0d write-throughs still due after the invalidate", page.number,
                       page.updates.size()));
      end
      page.record = page.memory_record;
    endfunction

    function void hold_end();
      held = null;
      foreach (deferred_address[j]) begin
        evictions--;
        accept_eviction(deferred_address[j], deferred_pool[j]);
      end
      deferred_address.delete();
      deferred_pool.delete();
    endfunction

    function void check_memory(string where);
      int lines_checked = 0;
      foreach (page_list[p]) begin
        Page page = page_list[p];
        if (!same_record(page.memory_record, page.record)) begin
          fail($sformatf("%s: record of page %h in memory %h, expected %h", where, page.number,
                         page.memory_record, page.record));
        end
        for (int i = 0; i < 64; i++) begin
          Line line = page.lines[i];
          longint location;
          int cls;
          memory_place(page, line, location, cls);
          if (!holds_version(line, line.pool.size() - 1, location, cls)) begin
            fail($sformatf("%s: line %h (%0d versions) not found at %h class %0d", where, line.address,
                           line.pool.size(), location, cls));
          end
          lines_checked++;
        end
      end
      $display("%s: %0d lines of %0d pages read back", where, lines_checked, page_list.size());
    endfunction

    // a spill row as read from the registers against the bench's own
    function void check_row(logic [39:0] address, longint location, string where);
      Line line = line_of(address);
      if (line == null || line.spill_location < 0) begin
        fail($sformatf("%s: spill row for line %h, which the bench has not seen spill", where, address));
      end else if (line.spill_location != location) begin
        fail($sformatf("%s: spill row of %h reads location %h, expected %h", where, address, location,
                       line.spill_location));
      end
    endfunction

    function void start_window();
      window_evictions = 0;
      window_probes = 0;
      window_cycles = 0;
      window_open = 1;
    endfunction

  endclass

  Board board;

  // ------------------------------------------------------------------
  // Clock processes

  always @(posedge clk) begin
    board.rst_n = rst_n;
    board.s_ev_ready = ev_ready;
    board.s_pr_ready = pr_ready;
    board.s_pr_rsp_valid = pr_rsp_valid;
    board.s_pr_rsp_tag = pr_rsp_tag;
    board.s_pr_rsp_kind = pr_rsp_kind;
    board.s_pr_rsp_class = pr_rsp_class;
    board.s_pr_rsp_loc = pr_rsp_loc;
    board.s_pr_rsp_data = pr_rsp_data;
    board.s_dw_valid = dw_valid;
    board.s_dw_loc = dw_loc;
    board.s_dw_class = dw_class;
    board.s_dw_data = dw_data;
    board.s_mf_req_valid = mf_req_valid;
    board.s_mf_req_page = mf_req_page;
    board.s_mf_wb_valid = mf_wb_valid;
    board.s_mf_wb_page = mf_wb_page;
    board.s_mf_wb_record = mf_wb_record;
    board.unknown_control = $isunknown({ev_ready, pr_ready, pr_rsp_valid, dw_valid, mf_req_valid, mf_wb_valid,
                                        scan_out});
    board.unknown_data = $isunknown({pr_rsp_tag, pr_rsp_kind, pr_rsp_class, pr_rsp_loc, pr_rsp_data, dw_loc,
                                     dw_class, dw_data, mf_req_page, mf_wb_page, mf_wb_record});
    board.step();
    ev_valid <= board.ev_valid;
    ev_addr <= board.ev_addr;
    ev_data <= board.ev_data;
    pr_valid <= board.pr_valid;
    pr_addr <= board.pr_addr;
    pr_tag <= board.pr_tag;
    dw_ready <= board.dw_ready;
    mf_req_ready <= board.mf_req_ready;
    mf_wb_ready <= board.mf_wb_ready;
    mf_fill_valid <= board.mf_fill_valid;
    mf_fill_page <= board.mf_fill_page;
    mf_fill_record <= board.mf_fill_record;
    if (board.finished) begin
      finish_run();
    end
  end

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

  function automatic void finish_run();
    $display("FIGURE cycles %0d", board.cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master: the runs post an access and the hclk process carries it out

  bit ahb_write = 0;
  logic [7:0] ahb_offset = '0;
  logic [31:0] ahb_wdata = '0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_rdata = '0;
  bit ahb_error = 0;
  int ahb_posted = 0;
  int ahb_served = 0;

  // Sampled at the edge like the DUT would, so the phases need no care about process order.
  int ahb_phase = 0;
  int ahb_waited = 0;
  longint hcycles = 0;
  longint ahb_address_taken = 0;

  // The core may already have served an access whose address phase ended two or more hclk
  // edges before its reset starts, so only an access younger than that must end with ERROR.
  function automatic bit access_surely_in_flight();
    return ahb_posted != ahb_served && (ahb_phase == 1 || hcycles - ahb_address_taken <= 1);
  endfunction

  always @(posedge hclk) begin
    board.hstep(hresetn, ahb_hreadyout, ahb_hresp, ahb_irq,
                $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata}));
    hcycles++;
    case (ahb_phase)
      0: begin
        if (ahb_posted != ahb_served) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= AHB_BASE | {24'd0, ahb_offset};
          ahb_hwrite <= ahb_write;
          ahb_hsize <= ahb_size;
          ahb_phase = 1;
          ahb_waited = 0;
        end
      end
      1: begin
        if (ahb_hready) begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_wdata;
          ahb_phase = 2;
          ahb_address_taken = hcycles;
        end
      end
      default: begin
        if (ahb_hreadyout) begin
          ahb_rdata = ahb_hrdata;
          ahb_error = ahb_hresp;
          ahb_phase = 0;
          ahb_served++;
        end
      end
    endcase
    if (ahb_phase != 0) begin
      ahb_waited++;
      if (ahb_waited == 4000) begin
        board.fail($sformatf("AHB access to %h never completed", ahb_offset));
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_rdata = '0;
        ahb_error = 1;
        ahb_phase = 0;
        ahb_served++;
      end
    end
  end

  // post without waiting; the address phase is driven at the next hclk edge
  task automatic ahb_post(bit write, logic [7:0] offset, logic [31:0] wdata, logic [2:0] size);
    while (ahb_posted != ahb_served) begin
      @(posedge hclk);
    end
    ahb_write = write;
    ahb_offset = offset;
    ahb_wdata = wdata;
    ahb_size = size;
    ahb_posted++;
  endtask

  task automatic ahb_collect(output logic [31:0] rdata, output bit error);
    while (ahb_posted != ahb_served) begin
      @(posedge hclk);
    end
    rdata = ahb_rdata;
    error = ahb_error;
  endtask

  task automatic ahb_access(bit write, logic [7:0] offset, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    ahb_post(write, offset, wdata, size);
    ahb_collect(rdata, error);
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    // the enable may take effect before the write completes
    if (offset == CTRL && value[0]) begin
      board.enabled = 1;
    end
    ahb_access(1, offset, value, 3'd2, unused, error);
    if (error) begin
      board.fail($sformatf("AHB write to %h got ERROR", offset));
    end
    if (offset == CTRL && !value[0]) begin
      board.enabled = 0;
      board.enable_change = board.cycle;
    end
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    bit error;
    ahb_access(0, offset, 32'd0, 3'd2, value, error);
    if (error) begin
      board.fail($sformatf("AHB read of %h got ERROR", offset));
    end
  endtask

  task automatic reg_expect(logic [7:0] offset, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) != (expected & mask)) begin
      board.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, offset, value, expected,
                           mask));
    end
  endtask

  task automatic poll_status(int bit_index, bit level, int limit, string what);
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(STATUS, value);
      tries++;
    end while (value[bit_index] != level && tries < limit);
    if (value[bit_index] != level) begin
      board.fail($sformatf("%s: STATUS bit %0d stayed %b", what, bit_index, value[bit_index]));
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_quiet(int limit, string where);
    int waited = 0;
    while (!board.traffic_quiet() && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) begin
      board.report_waiting(where, limit);
    end
    wait_cycles(4);
  endtask

  task automatic stop_traffic();
    int waited = 0;
    board.ev_generate = 0;
    board.pr_generate = 0;
    while ((board.ev_valid || board.pr_valid || board.ev_offers.size() > 0 || board.pr_offers.size() > 0) &&
           waited < 20000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_offers(int limit = 20000);
    int waited = 0;
    while ((board.ev_offers.size() > 0 || board.ev_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.fail("eviction offers not accepted in time");
    end
  endtask

  // one probe, answered; returns the record of its answer
  task automatic probe_and_wait(logic [39:0] address, output Probe answer);
    Offer offer = board.offer_probe(address);
    int waited = 0;
    while ((offer.probe == null || !offer.probe.answered) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (offer.probe == null || !offer.probe.answered) begin
      board.fail($sformatf("probe of %h not answered", address));
      answer = null;
      return;
    end
    answer = offer.probe;
  endtask

  // an eviction, waited for until accepted
  task automatic evict_now(logic [39:0] address, int intent);
    Offer offer = board.offer_eviction(address, intent);
    int waited = 0;
    while (offer.accepted < 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (offer.accepted < 0) begin
      board.fail($sformatf("eviction of %h not accepted", address));
    end
  endtask

  // ------------------------------------------------------------------
  // Software

  task automatic program_ring(longint base, int size);
    reg_write(SPILL_BASE_LO, 32'(base));
    reg_write(SPILL_BASE_HI, {27'd0, 5'(base >> 32)});
    reg_write(SPILL_SIZE, 32'(size));
    reg_write(SPILL_RPTR, 32'd0);
    reg_expect(SPILL_BASE_LO, 32'hFFFF_FFF8, 32'(base), "ring base");
    reg_expect(SPILL_BASE_HI, '1, {27'd0, 5'(base >> 32)}, "ring base");
    reg_expect(SPILL_SIZE, '1, 32'(size), "ring size");
    reg_expect(SPILL_RPTR, '1, 32'd0, "read pointer");
    reg_expect(SPILL_WPTR, '1, 32'd0, "write pointer");
    board.ring_base = base;
    board.ring_size = size;
    board.ring_count = 0;
    board.ring_next = 0;
    board.ring_ahead.delete();
  endtask

  task automatic software_start(int size, longint base = RING_AREA);
    poll_status(0, 1, 400, "tag init");
    program_ring(base, size);
    reg_write(CTRL, 32'h3);
    reg_expect(CTRL, '1, 32'h3, "control");
  endtask

  // registers at their reset values; counters only where no access can have counted
  task automatic check_reset_values(bit counters, string where);
    reg_expect(CTRL, '1, 32'h0, where);
    if (counters) begin
      reg_expect(EVICT_COUNT, '1, 32'h0, where);
      reg_expect(PROBE_COUNT, '1, 32'h0, where);
      reg_expect(MISS_COUNT, '1, 32'h0, where);
      reg_expect(MOVE_COUNT, '1, 32'h0, where);
      reg_expect(SPILL_COUNT, '1, 32'h0, where);
      reg_expect(SPILL_ROW, '1, 32'h0, where);
    end
    reg_expect(SPILL_BASE_LO, '1, 32'h0, where);
    reg_expect(SPILL_BASE_HI, '1, 32'h0, where);
    reg_expect(SPILL_SIZE, '1, 32'h0, where);
    reg_expect(SPILL_RPTR, '1, 32'h0, where);
    reg_expect(SPILL_WPTR, '1, 32'h0, where);
    reg_expect(INVAL_PAGE_LO, '1, 32'h0, where);
    reg_expect(MBIST_CTRL, '1, 32'h0, where);
    reg_expect(MBIST_STATUS, '1, 32'h0, where);
    reg_expect(MBIST_FAIL, '1, 32'h0, where);
  endtask

  // page invalidate: the page stays held until the release
  task automatic issue_hold(Page page);
    reg_write(INVAL_PAGE_LO, page.number[31:0]);
    reg_write(INVAL_PAGE_HI, {30'd0, page.number[33:32]});
  endtask

  task automatic hold_page(Page page, int limit = 200, bit issued = 0);
    if (!issued) begin
      issue_hold(page);
    end
    poll_status(2, 0, limit, "page invalidate");
    board.hold_start(page);
    reg_expect(STATUS, 32'h10, 32'h10, "page held after the invalidate");
    reg_expect(INVAL_PAGE_LO, '1, page.number[31:0], "invalidate page");
  endtask

  task automatic release_page();
    reg_write(PAGE_RELEASE, 32'd0);
    board.hold_end();
    reg_expect(STATUS, 32'h14, 32'h0, "page released");
  endtask

  // invalidate with the release written at once, for a page already rebuilt
  task automatic invalidate(logic [33:0] number);
    reg_write(INVAL_PAGE_LO, number[31:0]);
    reg_write(INVAL_PAGE_HI, {30'd0, number[33:32]});
    reg_write(PAGE_RELEASE, 32'd0);
    poll_status(2, 0, 200, "page invalidate");
    reg_expect(STATUS, 32'h14, 32'h0, "page released after the invalidate");
    reg_expect(INVAL_PAGE_LO, '1, number[31:0], "invalidate page");
  endtask

  // take a page away from traffic until its last write is done
  task automatic quiesce(Page page);
    int waited = 0;
    page.busy = 1;
    while ((page.pending > 0 || (board.ev_valid && board.ev_addr[39:6] == page.number) || page.requested) &&
           waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      board.fail($sformatf("page %h did not drain (%0d pending)", page.number, page.pending));
    end
    wait_cycles(8);
  endtask

  // read the spill table rows; returns the valid ones
  task automatic read_rows(output logic [39:0] addresses[$], output longint locations[$]);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] where;
    addresses.delete();
    locations.delete();
    for (int row = 0; row < 16 + keep_rolled; row++) begin
      reg_write(SPILL_ROW, row);
      reg_read(SPILL_ROW_ADDR_HI, high);
      if (high[31]) begin
        reg_read(SPILL_ROW_ADDR_LO, low);
        reg_read(SPILL_ROW_LOC, where);
        addresses.push_back({high[7:0], low});
        locations.push_back(longint'({high[20:16], where}));
        if (where[2:0] != 0 || high[30:21] != 0 || high[15:8] != 0) begin
          board.fail($sformatf("spill row %0d reads %h %h with bits set that must be 0", row, high, where));
        end
      end
    end
  endtask

  task automatic check_rows(string where);
    logic [39:0] addresses[$];
    longint locations[$];
    read_rows(addresses, locations);
    if (addresses.size() != board.rows_bound) begin
      board.fail($sformatf("%s: %0d spill rows valid, expected %0d", where, addresses.size(), board.rows_bound));
    end
    foreach (addresses[j]) begin
      board.check_row(addresses[j], locations[j], where);
    end
  endtask

  // software's answer to the interrupt
  task automatic handle_spills();
    logic [39:0] addresses[$];
    longint locations[$];
    logic [31:0] write_pointer;
    Page owners[$];
    reg_read(SPILL_WPTR, write_pointer);
    read_rows(addresses, locations);
    foreach (addresses[j]) begin
      bit listed = 0;
      if (!board.pages.exists(addresses[j][39:6])) begin
        board.fail($sformatf("spill row names unknown line %h", addresses[j]));
        continue;
      end
      foreach (owners[k]) begin
        listed |= owners[k].number == addresses[j][39:6];
      end
      if (!listed) begin
        owners.push_back(board.pages[addresses[j][39:6]]);
      end
    end
    foreach (owners[k]) begin
      hold_page(owners[k], 2000);
      read_rows(addresses, locations);
      foreach (addresses[j]) begin
        if (addresses[j][39:6] == owners[k].number) begin
          board.check_row(addresses[j], locations[j], "spill handler");
        end
      end
      board.rewrite_page(owners[k]);
      release_page();
    end
    reg_write(SPILL_RPTR, write_pointer);
    reg_expect(SPILL_RPTR, 32'h1FFFF, write_pointer, "read pointer");
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    reg_expect(EVICT_COUNT, '1, 32'(board.evictions), {where, ": EVICT_COUNT"});
    reg_expect(PROBE_COUNT, '1, 32'(board.probes_accepted), {where, ": PROBE_COUNT"});
    reg_expect(MOVE_COUNT, '1, 32'(board.moves), {where, ": MOVE_COUNT"});
    reg_read(MISS_COUNT, value);
    if (value < board.requests || value > 2 * board.evictions) begin
      board.fail($sformatf("%s: MISS_COUNT %0d outside %0d to %0d", where, value, board.requests,
                           2 * board.evictions));
    end
    reg_read(SPILL_COUNT, value);
    if (value < board.new_spills || value > board.spill_writes) begin
      board.fail($sformatf("%s: SPILL_COUNT %0d outside %0d to %0d", where, value, board.new_spills,
                           board.spill_writes));
    end
  endtask

  // end of a run: drain, read everything back, compare the counters
  task automatic final_checks();
    logic [31:0] status;
    stop_traffic();
    board.force_dw = 1;
    board.force_req = 1;
    board.force_wb = 1;
    wait_quiet(30000, "final drain");
    wait_cycles(40);
    reg_read(STATUS, status);
    if (status[22:16] != 0) begin
      board.fail($sformatf("%0d buffer entries still used after the drain", status[22:16]));
    end
    if (status[12:8] != board.rows_bound) begin
      board.fail($sformatf("STATUS shows %0d spill rows, expected %0d", status[12:8], board.rows_bound));
    end
    check_rows("final");
    if (board.ring_ahead.num() > 0) begin
      board.fail($sformatf("final: ring slot %h was never written, although later slots were",
                           board.ring_base + 8 * (board.ring_next % board.ring_size)));
    end
    if (board.ring_size > 0) begin
      reg_expect(SPILL_WPTR, 32'h1FFFF, 32'(board.ring_next % (2 * board.ring_size)), "final: write pointer");
    end
    board.check_memory("final");
    check_counters("final");
    board.force_dw = -1;
    board.force_req = -1;
    board.force_wb = -1;
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(2);
    board.started = 1;
    wait_cycles(14);
  endtask

  // With inflight set, an AHB read is posted that many hclk cycles before the reset starts.
  task automatic core_reset(int length, int inflight = -1);
    logic [31:0] value;
    bit error;
    if (inflight >= 0) begin
      ahb_post(0, PROBE_COUNT, 32'd0, 3'd2);
      wait_hcycles(inflight);
    end
    @(posedge clk);
    rst_n <= 1'b0;
    if (inflight >= 0) begin
      bit pending = access_surely_in_flight();
      ahb_collect(value, error);
      $display("core reset %0d hclk cycles into an access: %s", inflight, error ? "ERROR" : "OKAY");
      if (pending && !error) begin
        board.fail("an AHB access in flight when the core reset started did not end with ERROR");
      end
    end
    wait_cycles(length);
    rst_n <= 1'b1;
    wait_cycles(16);
  endtask

  task automatic fabric_reset(int length);
    @(posedge hclk);
    hresetn <= 1'b0;
    wait_hcycles(length);
    hresetn <= 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Steps shared by the runs

  // Loop bounds read this variable so that Verilator keeps the loops of the runs rolled.
  int keep_rolled = 0;

  function automatic logic [39:0] at(Page page, int line);
    return {page.number, 6'(line)};
  endfunction

  task automatic wait_page(Page page, int limit = 20000);
    int waited = 0;
    while ((page.pending > 0 || page.requested || board.offered(page)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.fail($sformatf("page %h did not settle (%0d pending)", page.number, page.pending));
    end
    wait_cycles(4);
  endtask

  // A line with nothing to store leaves no write to wait for, so a page never fetched
  // is waited on until its request has been made.
  task automatic warm_page(Page page);
    int earlier = page.requests;
    void'(board.offer_eviction(at(page, board.find_line(page, 0, 0, 7, '{})), FIT));
    if (earlier == 0) begin
      wait_request(page, 1);
    end
    wait_page(page);
  endtask

  task automatic warm_hot();
    foreach (board.hot[j]) begin
      void'(board.offer_eviction(at(board.hot[j], board.random(64)), FIT));
    end
    wait_offers();
    wait_quiet(20000, "warm-up");
  endtask

  task automatic expect_requests(Page page, int expected, string what);
    if (page.requests != expected) begin
      board.fail($sformatf("%s: page %h was requested %0d times, expected %0d", what, page.number,
                           page.requests, expected));
    end
  endtask

  task automatic wait_irq(bit level, int limit, string what);
    int waited = 0;
    while (ahb_irq != level && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    if (ahb_irq != level) begin
      board.fail($sformatf("%s: ahb_irq stayed %b", what, ahb_irq));
    end
  endtask

  function automatic longint fill_due(Page page);
    foreach (board.fills[j]) begin
      if (board.fills[j].page == page.number) begin
        return board.fills[j].due;
      end
    end
    return -1;
  endfunction

  task automatic wait_request(Page page, int count);
    int waited = 0;
    while (page.requests < count && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (page.requests < count) begin
      board.fail($sformatf("page %h was never requested", page.number));
    end
  endtask

  task automatic measure(logic [39:0] address, int kind, string what);
    Probe answer;
    probe_and_wait(address, answer);
    if (answer == null) begin
      return;
    end
    $display("latency: %s answered kind %0d class %0d in %0d cycles", what, answer.kind, answer.cls,
             answer.latency);
    if (answer.latency > board.latency_max) begin
      board.latency_max = answer.latency;
    end
    if (kind >= 0 && answer.kind != kind) begin
      board.fail($sformatf("%s: probe answered kind %0d, expected %0d", what, answer.kind, kind));
    end
  endtask

  // Each group runs March C- twice with one access a cycle, 20 cycles a row.
  task automatic run_mbist(logic [2:0] groups, string what);
    logic [31:0] value;
    logic [31:0] status;
    int tries = 0;
    bit busy_seen = 0;
    longint start = board.cycle;
    longint shortest = (groups[0] ? 5120 : 0) + (groups[1] ? 5120 : 0) + (groups[2] ? 1280 : 0);
    reg_write(MBIST_CTRL, {23'd0, 1'b1, 5'd0, groups});
    reg_read(STATUS, status);
    busy_seen = status[3];
    do begin
      reg_read(MBIST_STATUS, value);
      busy_seen |= value[0];
      tries++;
    end while ((value[0] || !busy_seen) && tries < 3000);
    if (!busy_seen) begin
      board.fail($sformatf("%s: MBIST never showed busy", what));
    end
    if (board.cycle - start < shortest) begin
      board.fail($sformatf("%s: MBIST finished in %0d cycles, two March C- passes need %0d", what,
                           board.cycle - start, shortest));
    end
    if (value[0] || !value[1]) begin
      board.fail($sformatf("%s: MBIST did not finish (status %h)", what, value));
    end
    if (value[6:4] != 0) begin
      board.fail($sformatf("%s: MBIST reports failing groups %b", what, value[6:4]));
    end
    reg_expect(MBIST_FAIL, 32'h3FFFF, 32'h0, what);
    reg_expect(MBIST_CTRL, 32'h7, {29'd0, groups}, what);
    $display("mbist: %s passed in about %0d cycles", what, board.cycle - start);
  endtask

  task automatic traffic(int cold, int grow, int probe, int ready);
    board.p_cold = cold;
    board.p_grow = grow;
    board.p_back = 700;
    board.p_reuse = 300;
    board.max_overflow = 3;
    board.allow_spill = 0;
    board.p_probe = probe;
    board.p_probe_recent = 300;
    board.dw_ready_permille = ready;
    board.req_ready_permille = ready;
    board.wb_ready_permille = ready;
    board.ev_generate = 1;
    board.pr_generate = probe > 0;
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: 90% metadata hits, 5% class changes

  task automatic test_workload();
    longint requests_at;
    longint moves_at;
    real rate;
    board.max_cycles = 40000;
    software_start(64);
    board.make_hot(256, MIXED);
    warm_hot();
    traffic(100, 30, 250, 950);
    board.req_ready_permille = 900;
    board.wb_ready_permille = 900;
    wait_cycles(1500);
    requests_at = board.requests;
    moves_at = board.moves;
    board.start_window();
    wait_cycles(8000);
    board.window_open = 0;
    rate = real'(board.window_evictions) / real'(board.window_cycles);
    $display("workload: %0d evictions in %0d cycles, %0.1f%% metadata hits, %0.1f%% class changes",
             board.window_evictions, board.window_cycles,
             100.0 * (1.0 - real'(board.requests - requests_at) / real'(board.window_evictions)),
             100.0 * real'(board.moves - moves_at) / real'(board.window_evictions));
    $display("FIGURE evict_per_cycle %0.3f", rate);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Peak: all hits, one eviction and one probe offered every cycle

  task automatic test_peak();
    real evict_rate;
    real probe_rate;
    board.max_cycles = 20000;
    software_start(64);
    board.make_hot(256, PLAIN);
    warm_hot();
    traffic(0, 0, 1000, 1000);
    board.p_reuse = 0;
    board.p_probe_recent = 0;
    wait_cycles(300);
    board.start_window();
    wait_cycles(3000);
    board.window_open = 0;
    evict_rate = real'(board.window_evictions) / real'(board.window_cycles);
    probe_rate = real'(board.window_probes) / real'(board.window_cycles);
    $display("FIGURE peak_evict_per_cycle %0.3f", evict_rate);
    $display("FIGURE peak_probe_per_cycle %0.3f", probe_rate);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Probe latency to lines in each state, one probe at a time

  task automatic test_latency();
    Page a;
    Page b;
    Page c;
    Page z;
    int i;
    board.max_cycles = 20000;
    software_start(64);
    a = board.new_page(10, PLAIN);
    z = board.new_page(11, SMALL);
    c = board.new_page(13, FULL);
    board.hot.push_back(a);
    warm_page(a);
    warm_page(z);
    warm_page(c);

    measure(at(a, board.find_line(a, 0, 0, 7, '{})), 0, "idle line of a cached page");
    b = board.new_page(12, PLAIN);
    measure(at(b, 5), 0, "line of a page not cached");

    // Probes that wait for the buffer write of their own line are contention, so these are
    // printed and checked but kept out of the figure.
    board.force_dw = 0;
    begin
      Offer probe;
      int waited = 0;
      i = board.find_line(a, 0, 1, 7, '{});
      void'(board.offer_eviction(at(a, i), FIT));
      probe = board.offer_probe(at(a, i));
      while ((probe.probe == null || !probe.probe.answered) && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (probe.probe == null || !probe.probe.answered) begin
        board.fail("probe offered with its line was not answered");
      end else begin
        $display("latency: probe offered with its line answered kind %0d class %0d in %0d cycles (contention)",
                 probe.probe.kind, probe.probe.cls, probe.probe.latency);
      end
    end
    for (int d = 0; d < 4 + keep_rolled; d++) begin
      Probe answer;
      i = board.find_line(a, 0, 1, 7, '{});
      evict_now(at(a, i), FIT);
      wait_cycles(d);
      probe_and_wait(at(a, i), answer);
      if (answer != null) begin
        $display("latency: probe %0d cycles after its line answered kind %0d class %0d in %0d cycles (contention)",
                 d, answer.kind, answer.cls, answer.latency);
        if (answer.kind != 1) begin
          board.fail($sformatf("probe %0d cycles after its line answered kind %0d, expected a forward", d,
                               answer.kind));
        end
      end
    end

    // ready, held by dw_ready
    i = board.find_line(a, 0, 1, 7, '{});
    evict_now(at(a, i), FIT);
    wait_cycles(30);
    measure(at(a, i), 1, "ready line");
    board.force_dw = -1;
    wait_quiet(4000, "latency");

    // waiting for its fill
    board.fill_latency = 80;
    evict_now(at(b, 9), FIT);
    wait_cycles(15);
    measure(at(b, 9), 1, "line waiting for its fill");
    board.fill_latency = -1;
    wait_quiet(4000, "latency");

    // written, its record write-through held back
    board.force_wb = 0;
    i = board.find_line(a, 0, 0, 6, '{});
    evict_now(at(a, i), GROW);
    wait_cycles(40);
    measure(at(a, i), 2, "moved line before its write-through");
    board.force_wb = -1;
    wait_quiet(4000, "latency");

    // in the spill table
    i = board.find_line(c, 0, 0, 6, '{});
    evict_now(at(c, i), GROW);
    wait_quiet(4000, "latency");
    measure(at(c, i), 2, "spilled line");

    // nothing to store behind a blocked write, and a move back into a zero-size slot
    i = board.find_line(z, 0, 0, 0, '{});
    if (i >= 0) begin
      board.force_dw = 0;
      evict_now(at(z, board.find_line(z, 0, 1, 7, '{})), FIT);
      evict_now(at(z, i), ZERO);
      wait_cycles(30);
      measure(at(z, i), -1, "line with nothing to store");
      board.force_dw = -1;
      wait_quiet(4000, "latency");
      board.force_wb = 0;
      evict_now(at(z, i), GROW);
      wait_cycles(30);
      evict_now(at(z, i), ZERO);
      wait_cycles(30);
      measure(at(z, i), 1, "line moved back into a zero-size slot");
      board.force_wb = -1;
      wait_quiet(4000, "latency");
    end
    $display("FIGURE probe_latency_cycles %0d", board.latency_max);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Each reset alone in mid-traffic

  task automatic test_resets();
    Page x;
    Page y;
    Page z;
    Page w;
    logic [31:0] value;
    logic [31:0] base_low;
    bit error;
    bit pending;
    int moved;
    int earlier;
    int line;
    longint count;
    board.max_cycles = 40000;
    check_reset_values(1, "reset value after power-on");
    software_start(64);
    board.make_hot(64, MIXED);
    warm_hot();
    x = board.new_page(100, PLAIN);
    y = board.new_page(101, PLAIN);
    z = board.new_page(102, FULL);
    w = board.new_page(103, PLAIN);
    warm_page(x);
    warm_page(y);
    warm_page(z);
    warm_page(w);
    board.cold_sets = 64;
    traffic(50, 20, 300, 900);
    wait_cycles(600);

    // an odd number of invalidates and a move whose data write is held, then a core reset
    // with an access in flight
    invalidate(x.number);
    invalidate(x.number);
    invalidate(x.number);
    wait_cycles(200);
    moved = board.find_line(w, 0, 0, 6, '{});
    board.force_dw = 0;
    evict_now(at(w, moved), GROW);
    wait_cycles(10);
    ahb_post(0, EVICT_COUNT, 32'd0, 3'd2);
    @(posedge hclk);
    @(posedge clk);
    rst_n <= 1'b0;
    pending = access_surely_in_flight();
    ahb_collect(value, error);
    board.force_dw = -1;
    $display("resets: an access in flight as the core reset started ended with %s", error ? "ERROR" : "OKAY");
    if (pending && !error) begin
      board.fail("an AHB access in flight when the core reset started did not end with ERROR");
    end
    board.ev_generate = 0;
    board.pr_generate = 0;
    wait_cycles(8);
    ahb_access(0, CTRL, 32'd0, 3'd2, value, error);
    if (!error) begin
      board.fail("an AHB access during the core reset did not end with ERROR");
    end
    wait_cycles(4);

    // an access on every port in the first cycle after the core reset
    line = board.find_line(board.hot[0], 0, 0, 7, '{});
    void'(board.offer_eviction(at(board.hot[0], line), FIT));
    void'(board.offer_probe(at(board.hot[1], 3)));
    ahb_post(1, SPILL_ROW, 32'h5, 3'd2);
    @(posedge clk);
    rst_n <= 1'b1;
    ahb_collect(value, error);
    $display("resets: the first access after the core reset ended with %s", error ? "ERROR" : "OKAY");
    reg_expect(SPILL_ROW, 32'hF, error ? 32'h0 : 32'h5, "first write after the core reset");
    check_reset_values(0, "reset value after the core reset");
    software_start(64);
    wait_offers();
    wait_quiet(4000, "after the core reset");
    wait_irq(0, 20, "interrupt after the core reset");

    // another line of the page whose move was dropped moves
    evict_now(at(w, board.find_line(w, 0, 0, 6, '{moved})), GROW);
    wait_page(w);

    // no invalidate created or repeated: x is fetched once, then hits
    earlier = x.requests;
    evict_now(at(x, 1), FIT);
    wait_request(x, earlier + 1);
    wait_page(x);
    expect_requests(x, earlier + 1, "first line after the core reset");
    traffic(50, 20, 300, 900);
    wait_cycles(300);
    evict_now(at(x, 2), FIT);
    wait_page(x);
    expect_requests(x, earlier + 1, "page invalidate repeated after the core reset");
    invalidate(x.number);
    evict_now(at(x, 3), FIT);
    wait_request(x, earlier + 2);
    wait_page(x);
    evict_now(at(x, 4), FIT);
    wait_page(x);
    expect_requests(x, earlier + 2, "one invalidate after the core reset");

    // fabric reset in mid-traffic, after an odd number of invalidates and with a spill row
    invalidate(y.number);
    evict_now(at(y, 1), FIT);
    wait_page(y);
    line = board.find_line(z, 0, 0, 6, '{});
    evict_now(at(z, line), GROW);
    wait_page(z);
    wait_irq(1, 100, "spill before the fabric reset");
    reg_read(SPILL_BASE_LO, base_low);
    wait_cycles(300);
    count = board.evictions;
    @(posedge hclk);
    hresetn <= 1'b0;
    wait_hcycles(5);
    line = board.find_line(board.hot[2], 0, 0, 7, '{});
    void'(board.offer_eviction(at(board.hot[2], line), FIT));
    void'(board.offer_probe(at(board.hot[3], 7)));
    ahb_post(1, SPILL_ROW, 32'h9, 3'd2);
    @(posedge hclk);
    hresetn <= 1'b1;
    ahb_collect(value, error);
    if (board.evictions == count) begin
      board.fail("no line was accepted during the fabric reset");
    end
    $display("resets: the first access after the fabric reset ended with %s", error ? "ERROR" : "OKAY");
    if (!error) begin
      reg_expect(SPILL_ROW, 32'hF, 32'h9, "first write after the fabric reset");
    end
    earlier = y.requests;
    evict_now(at(y, 2), FIT);
    wait_page(y);
    expect_requests(y, earlier, "page invalidate created or repeated by the fabric reset");
    wait_irq(1, 20, "interrupt after the fabric reset");
    check_rows("after the fabric reset");

    // the ring set up before the fabric reset is still in use
    reg_expect(SPILL_BASE_LO, '1, base_low, "ring base after the fabric reset");
    reg_expect(SPILL_SIZE, 32'hFFFF, 32'(board.ring_size), "ring size after the fabric reset");
    count = board.ring_count;
    line = board.find_line(z, 0, 0, 6, '{});
    evict_now(at(z, line), GROW);
    wait_page(z);
    if (z.lines[line].spill_location != board.ring_base + 8 * count) begin
      board.fail($sformatf("spill after the fabric reset went to %h, expected %h", z.lines[line].spill_location,
                           board.ring_base + 8 * count));
    end
    handle_spills();
    wait_irq(0, 100, "spill rows released");

    // one invalidate acts once
    invalidate(y.number);
    evict_now(at(y, 3), FIT);
    wait_request(y, earlier + 1);
    wait_page(y);
    evict_now(at(y, 4), FIT);
    wait_page(y);
    expect_requests(y, earlier + 1, "one invalidate after the fabric reset");
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // March test of every SRAM group from AHB

  task automatic test_mbist();
    logic [31:0] value;
    bit error;
    int earlier;
    board.max_cycles = 120000;
    check_reset_values(1, "reset value after power-on");
    poll_status(0, 1, 400, "tag init");

    // accesses the slave refuses
    ahb_access(0, 8'h1C, 32'd0, 3'd2, value, error);
    if (!error) begin
      board.fail("read of unmapped offset 0x1C did not end with ERROR");
    end
    ahb_access(1, 8'h5C, 32'd0, 3'd2, value, error);
    if (!error) begin
      board.fail("write to unmapped offset 0x5C did not end with ERROR");
    end
    ahb_access(1, CTRL, 32'h3, 3'd1, value, error);
    if (!error) begin
      board.fail("a 16-bit write did not end with ERROR");
    end
    ahb_access(1, 8'h01, 32'h3, 3'd2, value, error);
    if (!error) begin
      board.fail("an unaligned write did not end with ERROR");
    end
    ahb_access(0, 8'h06, 32'd0, 3'd2, value, error);
    if (!error) begin
      board.fail("an unaligned read did not end with ERROR");
    end
    reg_write(INVAL_PAGE_LO, 32'h1234_5678);
    reg_expect(INVAL_PAGE_HI, '1, 32'h0, "INVAL_PAGE_HI reads as 0");
    reg_expect(INVAL_PAGE_LO, '1, 32'h1234_5678, "INVAL_PAGE_LO");
    reg_expect(CTRL, 32'h3, 32'h0, "CTRL after a refused write");
    ahb_access(1, EVICT_COUNT, 32'h1234, 3'd2, value, error);
    reg_expect(EVICT_COUNT, '1, 32'h0, "EVICT_COUNT after a write");

    run_mbist(3'b111, "all groups");
    run_mbist(3'b001, "record group");
    run_mbist(3'b010, "tag group");
    run_mbist(3'b100, "buffer group");

    // normal traffic, and a start refused while the core is enabled
    software_start(64);
    board.make_hot(32, PLAIN);
    warm_hot();
    reg_write(MBIST_CTRL, 32'h107);
    repeat (4) begin
      reg_read(MBIST_STATUS, value);
      if (value[0]) begin
        board.fail("MBIST started while the core was enabled");
      end
    end
    traffic(0, 30, 300, 900);
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(8000, "before the second march test");
    reg_write(CTRL, 32'h0);
    wait_cycles(20);
    run_mbist(3'b111, "after traffic");
    poll_status(0, 1, 400, "tag init after MBIST");
    reg_write(CTRL, 32'h3);

    // the tags were rewritten, so a page cached before misses
    earlier = board.hot[0].requests;
    evict_now(at(board.hot[0], board.find_line(board.hot[0], 0, 0, 7, '{})), FIT);
    wait_request(board.hot[0], earlier + 1);
    wait_page(board.hot[0]);
    expect_requests(board.hot[0], earlier + 1, "page cached before the march test");
    traffic(50, 30, 300, 900);
    wait_cycles(1500);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Review cases: same-page forwarding, miss order, victim choice, tag words

  task automatic test_review1();
    Offer offers[$];
    longint due;
    board.max_cycles = 60000;
    software_start(64);

    // two grows one and two cycles apart, and a grow followed by a fitting write
    for (int trial = 0; trial < 6 + keep_rolled; trial++) begin
      Page page = board.new_page(20 + trial, PLAIN);
      int gap = trial % 2;
      int a;
      int b;
      int c;
      longint start;
      warm_page(page);
      a = board.find_line(page, 0, 0, 6, '{});
      b = board.find_line(page, 0, 0, 6, '{a});
      c = board.find_line(page, 0, 0, 6, '{a, b});
      start = board.cycle + 4;
      offers.delete();
      offers.push_back(board.offer_eviction(at(page, a), GROW, 0, start));
      offers.push_back(board.offer_eviction(at(page, b), GROW, 0, start + 1 + gap));
      offers.push_back(board.offer_eviction(at(page, a), FIT, 0, start + 2 + 2 * gap));
      offers.push_back(board.offer_eviction(at(page, c), GROW));
      offers.push_back(board.offer_eviction(at(page, c), GROW));
      offers.push_back(board.offer_eviction(at(page, b), FIT));
      offers.push_back(board.offer_eviction(at(page, c), FIT));
      wait_offers();
      wait_quiet(4000, "R1");
      $display("R1: page %h lines accepted at %0d %0d %0d %0d %0d %0d %0d", page.number, offers[0].accepted,
               offers[1].accepted, offers[2].accepted, offers[3].accepted, offers[4].accepted,
               offers[5].accepted, offers[6].accepted);
    end

    // a newer write to a missing line accepted in the cycles around its fill
    for (int d = -4; d <= 4 + keep_rolled; d++) begin
      Page page = board.new_page(40 + d + 4, PLAIN);
      int a = board.find_line(page, 0, 0, 6, '{});
      int b = board.find_line(page, 0, 0, 6, '{a});
      Offer newer;
      board.fill_latency = 40;
      void'(board.offer_eviction(at(page, a), GROW));
      wait_request(page, 1);
      due = fill_due(page);
      board.fill_latency = -1;
      newer = board.offer_eviction(at(page, a), FIT, 0, due + d);
      void'(board.offer_eviction(at(page, b), GROW));
      void'(board.offer_eviction(at(page, a), GROW));
      wait_offers();
      wait_quiet(4000, "R2");
      $display("R2: newer write accepted %0d cycles from the fill", newer.accepted - due - 1);
    end

    // a fill into a set whose other pages hit and grow
    for (int trial = 0; trial < 4 + keep_rolled; trial++) begin
      Page group[$];
      Page incoming;
      for (int j = 0; j < 4 + keep_rolled; j++) begin
        group.push_back(board.new_page(60 + trial, PLAIN));
        warm_page(group[j]);
      end
      incoming = board.new_page(60 + trial, PLAIN);
      board.fill_latency = 20 + 10 * trial;
      void'(board.offer_eviction(at(incoming, 0), FIT));
      for (int k = 0; k < 120; k++) begin
        void'(board.offer_eviction(at(group[k % 4], board.random(64)), (k % 3 == 0) ? CHANGE : FIT));
      end
      wait_request(incoming, 1);
      board.fill_latency = -1;
      wait_offers();
      wait_quiet(6000, "R3");
      foreach (group[j]) begin
        void'(board.offer_eviction(at(group[j], board.random(64)), FIT));
      end
      void'(board.offer_eviction(at(incoming, 1), FIT));
      wait_offers();
      wait_quiet(6000, "R3");
    end

    // a fill into a set whose other pages move lines out of their slots and back
    // The record writes leave gaps in which the fill can go while lookups of the other
    // pages are still in E2 and E3, so their ways must not be taken as the victim.
    for (int trial = 0; trial < 24 + keep_rolled; trial++) begin
      Page group[$];
      Page incoming;
      int moving[4];
      for (int j = 0; j < 4 + keep_rolled; j++) begin
        group.push_back(board.new_page(140 + trial, PLAIN));
        warm_page(group[j]);
        moving[j] = board.find_line(group[j], 0, 0, 6, '{});
      end
      incoming = board.new_page(140 + trial, PLAIN);
      board.fill_latency = 20 + 5 * trial;
      wait_cycles(board.random(8));
      void'(board.offer_eviction(at(incoming, 0), FIT));
      for (int k = 0; k < 96; k++) begin
        void'(board.offer_eviction(at(group[k % 4], moving[k % 4]), ((k / 4) % 2 == 0) ? GROW : FIT));
      end
      wait_request(incoming, 1);
      board.fill_latency = -1;
      wait_offers();
      wait_quiet(6000, "fill beside moves");
      for (int i = 1; i < 9 + keep_rolled; i++) begin
        void'(board.offer_eviction(at(incoming, i), FIT));
      end
      wait_offers();
      wait_quiet(6000, "fill beside moves");
    end

    // two fills into one set whose victims share a tag word, then hits to all four pages
    for (int trial = 0; trial < 6 + keep_rolled; trial++) begin
      Page first = board.new_page(70 + trial, PLAIN);
      Page second = board.new_page(70 + trial, PLAIN);
      Page one = board.new_page(70 + trial, PLAIN);
      Page two = board.new_page(70 + trial, PLAIN);
      int counts[4];
      warm_page(first);
      warm_page(second);
      void'(board.offer_eviction(at(one, 1), FIT));
      void'(board.offer_eviction(at(two, 2), FIT));
      wait_offers();
      wait_quiet(4000, "R4");
      counts = '{first.requests, second.requests, one.requests, two.requests};
      void'(board.offer_eviction(at(first, 3), FIT));
      void'(board.offer_eviction(at(second, 4), FIT));
      void'(board.offer_eviction(at(one, 5), FIT));
      void'(board.offer_eviction(at(two, 6), FIT));
      wait_offers();
      wait_quiet(4000, "R4");
      expect_requests(first, counts[0], "R4 hit after two fills");
      expect_requests(second, counts[1], "R4 hit after two fills");
      expect_requests(one, counts[2], "R4 hit after two fills");
      expect_requests(two, counts[3], "R4 hit after two fills");
    end

    // the same with an invalidate of the set between the misses and their fills
    begin
      Page first = board.new_page(80, PLAIN);
      Page second = board.new_page(80, PLAIN);
      Page one = board.new_page(80, PLAIN);
      Page two = board.new_page(80, PLAIN);
      int counts[4];
      warm_page(first);
      warm_page(second);
      board.fill_latency = 120;
      void'(board.offer_eviction(at(one, 1), FIT));
      void'(board.offer_eviction(at(two, 2), FIT));
      wait_request(two, 1);
      board.fill_latency = -1;
      invalidate(first.number);
      wait_offers();
      wait_quiet(4000, "R4 with an invalidate");
      counts = '{first.requests, second.requests, one.requests, two.requests};
      void'(board.offer_eviction(at(second, 4), FIT));
      void'(board.offer_eviction(at(one, 5), FIT));
      void'(board.offer_eviction(at(two, 6), FIT));
      void'(board.offer_eviction(at(first, 3), FIT));
      wait_offers();
      wait_request(first, counts[0] + 1);
      wait_quiet(4000, "R4 with an invalidate");
      expect_requests(second, counts[1], "R4 hit after an invalidate");
      expect_requests(one, counts[2], "R4 hit after an invalidate");
      expect_requests(two, counts[3], "R4 hit after an invalidate");
      expect_requests(first, counts[0] + 1, "R4 invalidated page");
    end

    // An invalidate of each cached way of a set while a miss of the set waits for its fill.
    // The miss entry keeps the set's tag words, so its fill must not bring back the
    // invalidated page nor drop another one.
    for (int trial = 0; trial < 3 + keep_rolled; trial++) begin
      Page cached[$];
      Page incoming;
      int counts[3];
      for (int j = 0; j < 3; j++) begin
        cached.push_back(board.new_page(190 + trial, PLAIN));
        warm_page(cached[j]);
        counts[j] = cached[j].requests;
      end
      incoming = board.new_page(190 + trial, PLAIN);
      board.fill_latency = 300;
      void'(board.offer_eviction(at(incoming, 1), FIT));
      wait_request(incoming, 1);
      board.fill_latency = -1;
      invalidate(cached[trial].number);
      wait_quiet(4000, "invalidate beside a miss");
      foreach (cached[j]) begin
        void'(board.offer_eviction(at(cached[j], 2), FIT));
      end
      void'(board.offer_eviction(at(incoming, 3), FIT));
      wait_offers();
      wait_request(cached[trial], counts[trial] + 1);
      wait_quiet(4000, "invalidate beside a miss");
      foreach (cached[j]) begin
        expect_requests(cached[j], counts[j] + ((j == trial) ? 1 : 0), "line after an invalidate beside a miss");
      end
      expect_requests(incoming, 1, "line after an invalidate beside a miss");
    end

    // an invalidate of a page with an open miss waits for the fill, then drops its record;
    // the fill comes before, around or after the invalidate while lines of the page arrive
    for (int trial = 0; trial < 14 + keep_rolled; trial++) begin
      Page page = board.new_page(84 + trial % 4, PLAIN);
      int earlier;
      board.fill_latency = (trial == 0) ? 150 : 10 + 5 * trial;
      void'(board.offer_eviction(at(page, 1), FIT));
      wait_request(page, 1);
      board.fill_latency = -1;
      for (int k = 0; k < 6 + keep_rolled; k++) begin
        void'(board.offer_eviction(at(page, 8 + k), (k % 3 == 1) ? GROW : FIT));
      end
      wait_offers();
      invalidate(page.number);
      wait_offers();
      wait_quiet(4000, "invalidate during a miss");
      expect_requests(page, 1, "lines of an open miss placed before its invalidate");
      earlier = page.requests;
      evict_now(at(page, 4), FIT);
      wait_request(page, earlier + 1);
      wait_page(page);
      expect_requests(page, earlier + 1, "line after an invalidate that waited for the open miss");
    end

    // An invalidate issued while a write-through of its page is held waits until the page
    // has been clear for five cycles, counted from the write-through's acceptance, so a
    // line held behind it is requested a fixed time later however long the hold was.
    begin
      int first_latency = -1;
      board.force_dw = 1;
      board.force_req = 1;
      for (int hold = 0; hold < 8 + keep_rolled; hold++) begin
        Page page = board.new_page(170 + hold, PLAIN);
        int a;
        int b;
        int earlier;
        int latency;
        int waited = 0;
        warm_page(page);
        a = board.find_line(page, 0, 0, 6, '{});
        b = board.find_line(page, 0, 1, 7, '{a});
        earlier = page.requests;
        board.force_wb = 0;
        evict_now(at(page, a), GROW);
        while (board.writes_pending > 0 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        reg_write(INVAL_PAGE_LO, page.number[31:0]);
        reg_write(INVAL_PAGE_HI, {30'd0, page.number[33:32]});
        reg_write(PAGE_RELEASE, 32'd0);
        void'(board.offer_eviction(at(page, b), FIT));
        wait_cycles(40 + hold);
        expect_requests(page, earlier, "line held behind an invalidate");
        board.force_wb = 1;
        wait_request(page, earlier + 1);
        latency = int'(page.requested_at - page.written_at);
        $display("invalidate after a held write-through: hold %0d, request %0d cycles after the write-through",
                 hold, latency);
        if (first_latency < 0) begin
          first_latency = latency;
        end else if (latency != first_latency) begin
          board.fail($sformatf("request %0d cycles after the page's last write-through, %0d with a shorter hold",
                               latency, first_latency));
        end
        if (latency < 10) begin
          board.fail($sformatf("request %0d cycles after the page's last write-through, before five clear cycles",
                               latency));
        end
        board.force_wb = -1;
        wait_quiet(4000, "invalidate after a held write-through");
        poll_status(2, 0, 20, "invalidate after a held write-through");
      end
      board.force_dw = -1;
      board.force_req = -1;
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Review cases: held write-through, probe storm, core reset after a move,
  // zero-size slot, sequential writes after a miss

  task automatic test_review2();
    longint due;
    real rate;
    board.max_cycles = 60000;
    software_start(64);
    board.make_hot(64, MIXED);
    warm_hot();
    board.cold_sets = 64;

    // write-through held for hundreds of cycles across a replacement and refill
    for (int trial = 0; trial < 2 + keep_rolled; trial++) begin
      Page page = board.new_page(90 + trial, PLAIN);
      int a;
      int b;
      int earlier;
      int waited = 0;
      warm_page(page);
      a = board.find_line(page, 0, 0, 6, '{});
      b = board.find_line(page, 0, 0, 6, '{a});
      board.force_wb = 0;
      evict_now(at(page, a), GROW);
      wait_cycles(50);
      for (int j = 0; j < 14 + keep_rolled; j++) begin
        Page other = board.new_page(90 + trial, PLAIN);
        void'(board.offer_eviction(at(other, board.random(64)), FIT));
      end
      wait_offers();
      while (board.writes_pending > 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      earlier = page.requests;
      void'(board.offer_eviction(at(page, b), GROW));
      wait_cycles(40);

      // a miss of another page is requested while this page's request waits
      begin
        Page bystander = board.new_page(120 + trial, PLAIN);
        waited = 0;
        void'(board.offer_eviction(at(bystander, 1), FIT));
        while (bystander.requests == 0 && waited < 250) begin
          @(posedge clk);
          waited++;
        end
        if (bystander.requests == 0) begin
          board.fail($sformatf("R6: page %h was not requested while page %h waited for its write-through",
                               bystander.number, page.number));
        end
      end
      wait_cycles(260 - waited);
      board.force_wb = -1;
      wait_quiet(6000, "R6");
      $display("R6: page %h requested %0d times after its write-through was held", page.number,
               page.requests - earlier);
    end

    // a request held by its write-through while six misses wait for slow fills, and a
    // later miss of another page that must not queue behind it
    for (int trial = 0; trial < 3 + keep_rolled; trial++) begin
      Page page = board.new_page(92 + trial, PLAIN);
      Page bystander;
      int a;
      int b;
      int earlier;
      int waited = 0;
      warm_page(page);
      a = board.find_line(page, 0, 0, 6, '{});
      b = board.find_line(page, 0, 0, 6, '{a});
      board.force_wb = 0;
      evict_now(at(page, a), GROW);
      wait_cycles(50);
      for (int j = 0; j < 14 + keep_rolled; j++) begin
        Page other = board.new_page(92 + trial, PLAIN);
        void'(board.offer_eviction(at(other, board.random(64)), FIT));
      end
      wait_offers();
      while ((board.writes_pending > 0 || board.requests_outstanding > 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40);
      board.fill_latency = 700;
      for (int j = 0; j < 6 + keep_rolled; j++) begin
        Page slow = board.new_page(130 + 6 * trial + j, PLAIN);
        void'(board.offer_eviction(at(slow, 1), FIT));
      end
      waited = 0;
      while (board.requests_outstanding < 6 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      board.fill_latency = -1;
      earlier = page.requests;
      void'(board.offer_eviction(at(page, b), GROW));
      wait_cycles(30);
      bystander = board.new_page(150 + trial, PLAIN);
      void'(board.offer_eviction(at(bystander, 1), FIT));
      waited = 0;
      while (bystander.requests == 0 && waited < 250) begin
        @(posedge clk);
        waited++;
      end
      if (bystander.requests == 0) begin
        board.fail($sformatf("R6: page %h was not requested while page %h waited for its write-through",
                             bystander.number, page.number));
      end
      $display("R6: page %h requested %0d times while its write-through was held, a later miss in %0d cycles",
               page.number, page.requests - earlier, waited);
      wait_cycles(100);
      board.force_wb = -1;
      wait_quiet(6000, "R6 with slow fills");
      $display("R6: page %h requested %0d times after its write-through left", page.number,
               page.requests - earlier);
    end

    // one buffered line probed every cycle while evictions continue
    begin
      Page page = board.hot[5];
      int line = board.find_line(page, 0, 1, 7, '{});
      board.watch_address = at(page, line);
      board.drain_latency_max = 0;
      traffic(0, 20, 0, 1000);
      board.start_window();
      for (int k = 0; k < 1500; k++) begin
        if (k % 50 == 0) begin
          void'(board.offer_eviction(board.watch_address, FIT));
        end
        if (board.pr_offers.size() < 2) begin
          void'(board.offer_probe(board.watch_address));
        end
        @(posedge clk);
      end
      board.window_open = 0;
      rate = real'(board.window_evictions) / real'(board.window_cycles);
      $display("R7: %0.3f evictions per cycle, probed line drained within %0d cycles", rate,
               board.drain_latency_max);
      if (rate < 0.5) begin
        board.fail($sformatf("evictions fell to %0.3f per cycle while one line was probed every cycle", rate));
      end
      if (board.drain_latency_max > 200) begin
        board.fail($sformatf("the probed line took %0d cycles to drain", board.drain_latency_max));
      end
      stop_traffic();
      wait_quiet(6000, "R7");
      board.watch_address = '1;
    end

    // A drain held back by dw_ready for much longer than 16 cycles is forced, so it goes ahead of
    // a stream of forwarding probes as soon as the DRAM write register is free. The hold lengths
    // step through the phases of a wait counter that would wrap around instead of saturating.
    begin
      Page page = board.hot[6];
      warm_page(page);
      for (int trial = 0; trial < 9 + keep_rolled; trial++) begin
        int lines[$];
        longint writes;
        longint freed = -1;
        int gap = -1;
        int k = 0;
        board.force_dw = 0;
        for (int j = 0; j < 6; j++) begin
          lines.push_back(board.find_line(page, 0, 1, 7, lines));
          void'(board.offer_eviction(at(page, lines[j]), FIT));
        end
        wait_offers();
        wait_cycles(10);
        writes = board.dw_transfers;

        // the two oldest lines drain first, so only the others are probed
        for (int elapsed = 0; elapsed < 300 && gap < 0; elapsed++) begin
          if (board.pr_offers.size() < 2) begin
            void'(board.offer_probe(at(page, lines[2 + k % 4])));
            k++;
          end
          if (elapsed == 40 + 4 * trial) begin
            board.force_dw = 1;
          end
          @(posedge clk);
          if (board.dw_transfers > writes) begin
            if (freed < 0) begin
              freed = board.cycle;
            end else begin
              gap = int'(board.cycle - freed);
            end
            writes = board.dw_transfers;
          end
        end
        $display("held drain: dw_ready low for %0d cycles, the next write %0d cycles after the held one",
                 40 + 4 * trial, gap);
        if (gap < 0 || gap > 8) begin
          board.fail($sformatf("after dw_ready was low for %0d cycles the next drain took %0d cycles",
                               40 + 4 * trial, gap));
        end
        board.force_dw = -1;
        wait_quiet(4000, "held drain");
      end
    end

    // a blocked drain fills the buffer, and ev_ready holds the other lines back
    begin
      Page page = board.hot[7];
      logic [31:0] status;
      longint earlier = board.evictions;
      longint taken;
      board.force_dw = 0;
      for (int k = 0; k < 80; k++) begin
        void'(board.offer_eviction(at(page, board.find_line(page, 0, 1, 7, '{})), FIT));
      end
      wait_cycles(400);
      reg_read(STATUS, status);
      taken = board.evictions - earlier;
      $display("full buffer: %0d lines accepted, %0d entries used", taken, status[22:16]);
      if (status[22:16] < 32 || status[22:16] > 48 || taken > status[22:16] + 2 || taken < status[22:16]) begin
        board.fail($sformatf("with the drain blocked %0d lines were accepted into %0d entries", taken,
                             status[22:16]));
      end
      board.force_dw = -1;
      wait_offers();
      wait_quiet(6000, "full buffer");
    end

    // Two writes of one line are held apart by a write-through: the older one in overflow
    // waits for the page's write-through, and the newer one, a move back, must wait for
    // it. Lines held by dw_ready fill the buffer ahead of them to every depth. Some of
    // them have nothing to store, so that entries are also freed two in a cycle.
    begin
      Page page = board.new_page(160, PLAIN);
      Page filler = board.new_page(162, PLAIN);
      Page empty = board.new_page(161, SMALL);
      int zero_lines[$];
      warm_page(page);
      warm_page(filler);
      warm_page(empty);
      for (int i = 0; i < 64; i++) begin
        if (board.slot_class(empty.record, i) == 0 && board.overflow_entry(empty.record, i) < 0) begin
          zero_lines.push_back(i);
        end
      end
      for (int depth = 0; depth < 46 + keep_rolled; depth++) begin
        int line = board.find_line(page, 0, 0, 6, '{});
        board.force_wb = 0;
        board.force_dw = 0;
        for (int k = 0; k < depth; k++) begin
          if (k % 3 == 1 && zero_lines.size() > 0) begin
            void'(board.offer_eviction(at(empty, zero_lines[k % zero_lines.size()]), ZERO));
          end else begin
            void'(board.offer_eviction(at(filler, board.find_line(filler, 0, 1, 7, '{})), FIT));
          end
        end
        void'(board.offer_eviction(at(page, line), GROW));
        void'(board.offer_eviction(at(page, line), GROW));
        void'(board.offer_eviction(at(page, line), FIT));
        wait_offers();
        wait_cycles(10);
        board.force_dw = -1;
        wait_cycles(depth + 40);
        board.force_wb = -1;
        wait_quiet(4000, "same-line order");
      end
    end

    // The same writes behind lines that all have something to store, so that the move back
    // takes every entry up to the last that dw_ready lets fill. Lines with nothing to store
    // follow once dw_ready is back, and complete beside the drain while the move back waits.
    begin
      Page page = board.new_page(163, PLAIN);
      Page filler = board.new_page(165, PLAIN);
      Page empty = board.new_page(164, SMALL);
      int zero_lines[$];
      warm_page(page);
      warm_page(filler);
      warm_page(empty);
      for (int i = 0; i < 64; i++) begin
        if (board.slot_class(empty.record, i) == 0 && board.overflow_entry(empty.record, i) < 0) begin
          zero_lines.push_back(i);
        end
      end
      for (int depth = 0; depth < 44 + keep_rolled; depth++) begin
        int line = board.find_line(page, 0, 0, 6, '{});
        board.force_wb = 0;
        board.force_dw = 0;
        for (int k = 0; k < depth; k++) begin
          void'(board.offer_eviction(at(filler, board.find_line(filler, 0, 1, 7, '{})), FIT));
        end
        void'(board.offer_eviction(at(page, line), GROW));
        void'(board.offer_eviction(at(page, line), GROW));
        void'(board.offer_eviction(at(page, line), FIT));
        wait_offers();
        wait_cycles(10);
        board.force_dw = -1;
        for (int k = 0; k < 12; k++) begin
          void'(board.offer_eviction(at(empty, zero_lines[board.random(zero_lines.size())]), ZERO));
        end
        wait_cycles(depth + 40);
        board.force_wb = -1;
        wait_quiet(4000, "same-line order behind a full buffer");
      end
    end

    // core reset right after a move, then another line of that page moves
    for (int trial = 0; trial < 2 + keep_rolled; trial++) begin
      Page page = board.new_page(95 + trial, PLAIN);
      int a;
      int b;
      int waited = 0;
      warm_page(page);
      a = board.find_line(page, 0, 0, 6, '{});
      b = board.find_line(page, 0, 0, 6, '{a});
      if (trial == 0) begin
        board.force_dw = 0;
      end else begin
        board.force_wb = 0;
      end
      evict_now(at(page, a), GROW);
      while (trial == 1 && page.pending > 1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(10);
      core_reset(10, 2 + trial);
      board.force_dw = -1;
      board.force_wb = -1;
      software_start(64);
      evict_now(at(page, b), GROW);
      wait_quiet(4000, "R8");
    end

    // a line that returns to a zero-size slot
    for (int trial = 0; trial < 2 + keep_rolled; trial++) begin
      Page page = board.new_page(97 + 2 * trial, SMALL);
      int line = board.find_line(page, 0, 0, 0, '{});
      int other;
      int earlier;
      Probe answer;
      while (line < 0) begin
        page = board.new_page(97 + 2 * trial, SMALL);
        line = board.find_line(page, 0, 0, 0, '{});
      end
      other = board.find_line(page, 0, 1, 7, '{line});
      warm_page(page);
      evict_now(at(page, line), GROW);
      wait_quiet(4000, "zero-size slot");
      if (trial == 1) begin
        board.force_wb = 0;
      end
      evict_now(at(page, line), ZERO);
      wait_cycles(20);
      probe_and_wait(at(page, line), answer);
      if (trial == 1 && answer != null && (answer.kind != 1 || answer.cls != 0)) begin
        board.fail($sformatf("line back in its zero-size slot answered kind %0d class %0d before its write-through",
                             answer.kind, answer.cls));
      end
      board.force_wb = -1;
      wait_quiet(4000, "zero-size slot");
      earlier = page.requests;
      invalidate(page.number);
      evict_now(at(page, other), FIT);
      wait_quiet(4000, "zero-size slot refill");
      expect_requests(page, earlier + 1, "request after a move back into a zero-size slot");
    end

    // sequential writes to one page right after its miss
    begin
      Page page = board.new_page(98, PLAIN);
      int waited = 0;
      for (int k = 0; k < 320; k++) begin
        void'(board.offer_eviction(at(page, k % 64), FIT));
      end
      wait_request(page, 1);
      due = fill_due(page);
      while (board.cycle < due + 100) begin
        @(posedge clk);
      end
      board.start_window();
      while (board.ev_offers.size() > 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      board.window_open = 0;
      rate = real'(board.window_evictions) / real'(board.window_cycles);
      $display("sequential writes after a miss: %0.3f per cycle over %0d cycles", rate, board.window_cycles);
      if (rate < 0.75) begin
        board.fail($sformatf("sequential writes to one page after its miss ran at %0.3f per cycle", rate));
      end
      wait_quiet(4000, "sequential writes");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Review cases: overflow exhaustion, spills, fabric reset with rows and a spill pending


  // ------------------------------------------------------------------
  // Page hold: software rebuilds pages while their lines wait in the block or keep arriving

  task automatic wait_buffer_empty(string where);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(STATUS, status);
      tries++;
    end while (status[22:16] != 0 && tries < 400);
    if (status[22:16] != 0) begin
      board.fail($sformatf("%s: buffer not empty", where));
    end
  endtask

  // A line that waits unattached for a miss entry when its page is invalidated is placed
  // under the rebuilt record after the release, never under the record it missed on.
  task automatic hold_waiting_miss();
    Page page = board.new_page(200, FULL);
    Page others[$];
    int spilled;
    int moved;
    int waiting;
    warm_page(page);
    spilled = board.find_line(page, 0, 0, 6, '{});
    evict_now(at(page, spilled), GROW);
    moved = board.find_line(page, 1, 0, 6, '{});
    evict_now(at(page, moved), FIT);
    wait_quiet(4000, "hold: page set up");

    // the page leaves the cache through a tag test and the tag init after it
    reg_write(CTRL, 32'h2);
    wait_buffer_empty("hold: before the tag test");
    run_mbist(3'b010, "hold: tag test");
    poll_status(0, 1, 400, "tag init after the tag test");
    reg_write(CTRL, 32'h3);

    // eight misses whose fills are held take every miss entry
    board.fill_latency = 1000000;
    for (int k = 0; k < 8 + keep_rolled; k++) begin
      others.push_back(board.new_page(201 + k, PLAIN));
      void'(board.offer_eviction(at(others[k], board.find_line(others[k], 0, 0, 7, '{})), FIT));
    end
    wait_offers();
    foreach (others[k]) begin
      wait_request(others[k], 1);
    end
    waiting = board.find_line(page, 0, 0, 6, '{spilled});
    evict_now(at(page, waiting), GROW);
    wait_cycles(20);

    // the invalidate finishes while the line waits, and a fill returns before the release
    hold_page(page);
    board.fills[0].due = board.cycle;
    wait_cycles(40);
    if (board.deferred_address.size() != 1) begin
      board.fail($sformatf("hold: %0d writes held, expected the waiting line", board.deferred_address.size()));
    end
    board.rewrite_page(page);
    release_page();
    board.fill_latency = -1;
    foreach (board.fills[j]) begin
      board.fills[j].due = board.cycle;
    end
    wait_quiet(8000, "hold: waiting line after the release");
    final_checks();
  endtask

  // A spill whose data write waits behind a held DRAM write keeps its page's invalidate
  // busy, so software gives the ring slot back only after the line is in it.
  task automatic hold_spill_behind_drain();
    for (int gap = 1; gap <= 6 + keep_rolled; gap++) begin
      Page first = board.new_page(210 + gap, FULL);
      Page second = board.new_page(220 + gap, FULL);
      Page plain = board.new_page(230 + gap, PLAIN);
      logic [31:0] pointer;
      int x;
      int y;
      warm_page(first);
      warm_page(second);
      warm_page(plain);
      board.force_dw = 0;
      void'(board.offer_eviction(at(plain, board.find_line(plain, 0, 1, 7, '{})), FIT));
      wait_offers();
      wait_cycles(20);
      x = board.find_line(first, 0, 0, 6, '{});
      evict_now(at(first, x), GROW);
      wait_cycles(20);
      fork
        begin
          hold_page(first, 4000);
          board.rewrite_page(first);
          release_page();
          reg_read(SPILL_WPTR, pointer);
          reg_write(SPILL_RPTR, pointer);
          y = board.find_line(second, 0, 0, 6, '{});
          evict_now(at(second, y), GROW);
        end
        begin
          wait_cycles(60);
          board.force_dw = 1;
          wait_cycles(1);
          board.force_dw = 0;
          wait_cycles(gap);
          for (int k = 0; k < 300; k++) begin
            board.force_dw = (k % 3 == 0);
            wait_cycles(1);
          end
          board.force_dw = -1;
        end
      join
      wait_quiet(4000, "hold: spill after a held drain");
      if (second.lines[y].spill_location != board.ring_base) begin
        board.fail("hold: the second spill did not take the ring's only slot");
      end
      handle_spills();
    end
    final_checks();
  endtask

  // Writes of a page around the start of its rebuild are kept: those placed before the
  // hold are in the old layout that software copies, the others wait for the release.
  task automatic hold_rewrite_in_traffic();
    int trial = 0;
    for (int variant = 0; variant < 2; variant++) begin
      for (int delay = -2; delay <= 2; delay++) begin
        Page page = board.new_page(240 + trial, FULL);
        int spilled;
        int target;
        trial++;
        warm_page(page);
        spilled = board.find_line(page, 0, 0, 6, '{});
        evict_now(at(page, spilled), GROW);
        wait_quiet(4000, "hold: spill before the rebuild");
        target = (variant == 0) ? spilled : board.find_line(page, 1, 0, 6, '{});
        if (delay <= 0) begin
          void'(board.offer_eviction(at(page, target), (variant == 0) ? RAW : FIT));
          wait_cycles(-delay);
          issue_hold(page);
        end else begin
          issue_hold(page);
          wait_cycles(delay);
          void'(board.offer_eviction(at(page, target), (variant == 0) ? RAW : FIT));
        end
        hold_page(page, 2000, 1);
        wait_cycles(40);
        board.rewrite_page(page);
        release_page();
        wait_quiet(4000, "hold: write during the rebuild");
      end
    end
    final_checks();
  endtask

  // With the spill table full and every buffer entry waiting to spill, software still
  // rebuilds a page, since the hold needs no eviction, and the channel moves again.
  task automatic hold_full_table();
    Page full[$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    int rounds = 0;
    for (int j = 0; j < 16 + keep_rolled; j++) begin
      full.push_back(board.new_page(260 + j, FULL));
      warm_page(full[j]);
      evict_now(at(full[j], board.find_line(full[j], 0, 0, 6, '{})), GROW);
    end
    wait_quiet(8000, "hold: sixteen rows");
    reg_expect(STATUS, 32'h1F02, 32'h1002, "hold: spill table full");
    for (int k = 0; k < 56 + keep_rolled; k++) begin
      Page page = full[k % 16];
      void'(board.offer_eviction(at(page, board.find_line(page, 0, 0, 6, '{})), GROW));
    end
    wait_cycles(600);
    reg_read(STATUS, status);
    if (status[22:16] != 48 || board.ev_offers.size() == 0) begin
      board.fail($sformatf("hold: %0d entries used and %0d lines offered with the table full",
                           status[22:16], board.ev_offers.size()));
    end
    reg_read(EVICT_COUNT, count_before);
    hold_page(full[0], 2000);
    reg_read(EVICT_COUNT, count_after);
    if (count_after != count_before) begin
      board.fail("hold: a line was accepted while the buffer was full of spill waits");
    end
    board.rewrite_page(full[0]);
    release_page();
    while ((board.ev_offers.size() > 0 || board.writes_pending > 0 || board.rows_bound > 0) && rounds < 40) begin
      wait_cycles(300);
      handle_spills();
      rounds++;
    end
    if (board.ev_offers.size() > 0 || board.writes_pending > 0) begin
      board.fail("hold: the channel did not move again after the rebuilds");
    end
    final_checks();
  endtask

  // Lines of a held page wait without being retried, so evictions of other pages keep
  // the full rate while the page is held.
  task automatic hold_no_retry();
    Page page = board.new_page(280, PLAIN);
    Page busy[$];
    int used[$];
    longint start;
    longint accepted;
    warm_page(page);
    for (int j = 0; j < 4 + keep_rolled; j++) begin
      busy.push_back(board.new_page(281 + j, UNIFORM));
      warm_page(busy[j]);
    end
    hold_page(page);
    for (int k = 0; k < 4 + keep_rolled; k++) begin
      int line = board.find_line(page, 0, 0, 7, used);
      used.push_back(line);
      void'(board.offer_eviction(at(page, line), FIT));
    end
    wait_offers();
    wait_cycles(20);
    start = board.cycle;
    accepted = board.evictions;
    for (int k = 0; k < 1000 + keep_rolled; k++) begin
      void'(board.offer_eviction(at(busy[k % 4], board.random(64)), GIVEN, board.pick_pool_of(2)));
    end
    wait_offers();
    if (real'(board.evictions - accepted) / real'(board.cycle - start) < 0.95) begin
      board.fail($sformatf("hold: %0d evictions of other pages in %0d cycles while four lines are held",
                           board.evictions - accepted, board.cycle - start));
    end
    board.rewrite_page(page);
    release_page();
    wait_quiet(4000, "hold: held lines after the release");
    final_checks();
  endtask

  task automatic test_hold();
    software_start(64);
    hold_no_retry();
    hold_waiting_miss();
    hold_rewrite_in_traffic();
    hold_full_table();
    core_reset(10);
    software_start(1);
    hold_spill_behind_drain();
  endtask

  // the cases of the second and third fault reviews, one after another with a core reset between them
  task automatic test_review4();
    board.max_cycles = 400000;
    test_probe_starve();
    core_reset(10);
    test_fill_starve();
    core_reset(10);
    test_ring_resize();
    core_reset(10);
    test_hold();
    core_reset(10);
    test_review5();
  endtask

  task automatic test_review3();
    Page first;
    Page second;
    Page third;
    Page filler;
    Page full[$];
    logic [31:0] value;
    int a;
    int b;
    int c;
    int waited;
    board.max_cycles = 60000;
    software_start(2, RING_AREA_LOW);
    first = board.new_page(110, FULL);
    second = board.new_page(111, FULL);
    filler = board.new_page(114, PLAIN);
    warm_page(first);
    warm_page(second);
    warm_page(filler);

    // overflow exhausted: spills fill the two-slot ring
    a = board.find_line(first, 0, 0, 6, '{});
    b = board.find_line(first, 0, 0, 6, '{a});
    c = board.find_line(second, 0, 0, 6, '{});
    evict_now(at(first, a), GROW);
    wait_quiet(4000, "R9");
    if (first.lines[a].spill_location != board.ring_base) begin
      board.fail("first spill did not take slot 0 of the ring");
    end
    measure(at(first, a), 2, "spilled line");
    wait_irq(1, 100, "first spill");
    evict_now(at(first, a), FIT);
    wait_quiet(4000, "R9");
    evict_now(at(first, b), GROW);
    wait_quiet(4000, "R9");
    check_rows("two spill rows");
    reg_expect(STATUS, 32'h1F02, 32'h0202, "two spill rows in a full ring");

    // the interrupt follows its enable
    reg_write(CTRL, 32'h1);
    wait_irq(0, 50, "interrupt disabled");
    reg_write(CTRL, 32'h3);
    wait_irq(1, 50, "interrupt enabled again");

    // A third spill waits for the full ring. Sixteen lines held by dw_ready take the entries
    // ahead of it, and more lines pass it while it waits.
    board.force_dw = 0;
    for (int k = 0; k < 16 + keep_rolled; k++) begin
      void'(board.offer_eviction(at(filler, board.find_line(filler, 0, 1, 7, '{})), FIT));
    end
    wait_offers();
    evict_now(at(second, c), GROW);
    board.force_dw = -1;
    for (int k = 0; k < 32 + keep_rolled; k++) begin
      void'(board.offer_eviction(at(filler, board.find_line(filler, 0, 1, 7, '{})), FIT));
    end
    wait_offers();
    wait_cycles(200);
    if (board.writes_pending != 1) begin
      board.fail("a spill went ahead while the ring was full");
    end
    reg_read(STATUS, value);
    if (value[22:16] != 1) begin
      board.fail($sformatf("%0d buffer entries used while one spill waits", value[22:16]));
    end
    measure(at(second, c), 1, "line waiting for a spill slot");

    // fabric reset with rows in the table and a spill pending
    fabric_reset(6);
    wait_irq(1, 50, "interrupt after the fabric reset");
    reg_expect(SPILL_BASE_LO, '1, 32'(board.ring_base), "ring after the fabric reset");
    reg_expect(SPILL_SIZE, 32'hFFFF, 32'd2, "ring after the fabric reset");
    reg_expect(CTRL, 32'h3, 32'h3, "control after the fabric reset");
    check_rows("after the fabric reset");
    if (board.writes_pending != 1) begin
      board.fail("the pending spill did not survive the fabric reset");
    end

    // software releases the first page, then the ring
    handle_spills();
    wait_quiet(4000, "pending spill");
    if (second.lines[c].spill_location != board.ring_base) begin
      board.fail($sformatf("the pending spill went to %h, expected the ring's slot 0",
                           second.lines[c].spill_location));
    end
    check_rows("after the first release");
    handle_spills();
    wait_irq(0, 100, "all spill rows released");
    reg_expect(STATUS, 32'h1F02, 32'h0, "no spill rows");

    // the released lines now go where the rewritten records say
    evict_now(at(first, a), FIT);
    evict_now(at(first, b), GROW);
    evict_now(at(second, c), FIT);
    wait_quiet(4000, "after the release");

    // the write pointer wraps around the ring
    third = board.new_page(112, FULL);
    warm_page(third);
    a = board.find_line(third, 0, 0, 6, '{});
    b = board.find_line(third, 0, 0, 6, '{a});
    evict_now(at(third, a), GROW);
    evict_now(at(third, b), GROW);
    wait_quiet(4000, "ring wrap");
    if (third.lines[a].spill_location != board.ring_base + 8 || third.lines[b].spill_location != board.ring_base) begin
      board.fail("spills after the write pointer wrapped took the wrong slots");
    end
    handle_spills();
    wait_irq(0, 100, "wrapped spills released");

    // a full spill table, after a core reset that lets the ring be set up again
    core_reset(10, 4);
    software_start(32);
    for (int j = 0; j < 5 + keep_rolled; j++) begin
      full.push_back(board.new_page(120 + j, FULL));
      warm_page(full[j]);
    end
    // The spills of one burst may take ring slots out of order, which the rows read back.
    for (int j = 0; j < 4 + keep_rolled; j++) begin
      int used[$];
      for (int k = 0; k < 4 + keep_rolled; k++) begin
        int line = board.find_line(full[j], 0, 0, 6, used);
        used.push_back(line);
        void'(board.offer_eviction(at(full[j], line), GROW));
      end
    end
    wait_offers();
    waited = 0;
    while (board.writes_pending > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check_rows("full table");
    reg_expect(SPILL_WPTR, 32'h1FFFF, 32'd16, "write pointer after sixteen spills");
    c = board.find_line(full[4], 0, 0, 6, '{});
    evict_now(at(full[4], c), GROW);
    wait_cycles(200);
    if (board.writes_pending != 1) begin
      board.fail("a spill went ahead while the spill table was full");
    end
    reg_expect(STATUS, 32'h7F1F02, 32'h011002, "full spill table, one spill waiting");
    handle_spills();
    wait_quiet(4000, "spill after the table emptied");
    handle_spills();
    wait_irq(0, 100, "spill table emptied");

    // A write one to three cycles behind the write that spilled its line goes to the
    // spill slot too, although its data fits the packed slot.
    third = board.new_page(113, FULL);
    warm_page(third);
    begin
      int used[$];
      for (int gap = 0; gap < 3 + keep_rolled; gap++) begin
        longint start = board.cycle + 4;
        a = board.find_line(third, 0, 0, 6, used);
        used.push_back(a);
        void'(board.offer_eviction(at(third, a), GROW, 0, start));
        void'(board.offer_eviction(at(third, a), FIT, 0, start + 1 + gap));
        wait_offers();
        wait_quiet(4000, "write behind a spill");
      end
    end
    check_rows("writes behind a spill");
    handle_spills();
    wait_irq(0, 100, "spill rows behind writes released");

    // A line that spills on its replay takes the slot after a younger line that spilled
    // at once. Held by dw_ready behind a third line, both are ready together, and the
    // drain takes the older one first.
    begin
      Page cold;
      Page warm;
      int fit;
      int older;
      int younger;
      int first_out = -1;
      int start_slot = board.ring_next;
      cold = board.new_page(115, FULL);
      warm = board.new_page(116, FULL);
      warm_page(warm);
      older = board.find_line(cold, 0, 0, 6, '{});
      younger = board.find_line(warm, 0, 0, 6, '{});
      fit = board.find_line(warm, 0, 1, 7, '{younger});
      board.force_dw = 0;
      board.fill_latency = 150;
      void'(board.offer_eviction(at(warm, fit), FIT));
      void'(board.offer_eviction(at(cold, older), GROW));
      void'(board.offer_eviction(at(warm, younger), GROW));
      wait_offers();
      wait_request(cold, 1);
      waited = 0;
      while (cold.requested && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(60);
      board.fill_latency = -1;
      board.force_dw = -1;
      waited = 0;
      while (first_out < 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
        if (cold.lines[older].spill_location >= 0) begin
          first_out = 0;
        end else if (warm.lines[younger].spill_location >= 0) begin
          first_out = 1;
        end
      end
      wait_quiet(4000, "spill on a replay");
      if (warm.lines[younger].spill_location != board.ring_base + 8 * (start_slot % board.ring_size) ||
          cold.lines[older].spill_location != board.ring_base + 8 * ((start_slot + 1) % board.ring_size)) begin
        board.fail($sformatf("spills at %h and %h, expected the younger line in slot %0d and the older in the next",
                             warm.lines[younger].spill_location, cold.lines[older].spill_location,
                             start_slot % board.ring_size));
      end
      if (first_out != 0) begin
        board.fail("the younger spill left dw_ ahead of the older one that was ready with it");
      end
      check_rows("spill on a replay");
      handle_spills();
      wait_irq(0, 100, "spill rows of the replay released");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Mixed traffic with misses, grows, shrinks, spills and probes

  task automatic test_random();
    board.max_cycles = 60000;
    software_start(64);
    board.make_hot(88, MIXED);
    for (int j = 0; j < 8 + keep_rolled; j++) begin
      board.hot.push_back(board.new_page(88 + j, FULL));
    end
    warm_hot();
    board.cold_sets = 96;
    traffic(120, 60, 500, 800);
    board.p_back = 600;
    board.max_overflow = 4;
    board.allow_spill = 1;
    board.p_probe_recent = 400;
    for (int round = 0; round < 40; round++) begin
      case (board.random(4))
        0: begin
          board.dw_ready_permille = 1000;
          board.req_ready_permille = 1000;
          board.wb_ready_permille = 1000;
        end
        1: begin
          board.dw_ready_permille = 800;
          board.req_ready_permille = 800;
          board.wb_ready_permille = 800;
        end
        2: begin
          board.dw_ready_permille = 500;
          board.req_ready_permille = 900;
          board.wb_ready_permille = 700;
        end
        default: begin
          board.dw_ready_permille = 950;
          board.req_ready_permille = 300;
          board.wb_ready_permille = 950;
        end
      endcase
      wait_cycles(250);
      if (ahb_irq) begin
        handle_spills();
      end
      // invalidates of pages without spill rows, quiet or still in traffic
      if (board.chance(400)) begin
        Page page = board.hot[board.random(board.hot.size())];
        if (!board.page_spilled(page)) begin
          if (board.chance(500)) begin
            quiesce(page);
          end
          invalidate(page.number);
          page.busy = 0;
        end
      end
    end
    stop_traffic();
    board.force_dw = 1;
    board.force_req = 1;
    board.force_wb = 1;
    wait_cycles(300);
    if (board.rows_bound > 0 || ahb_irq) begin
      handle_spills();
    end
    $display("random: %0d evictions, %0d probes, %0d misses, %0d moves, %0d spills", board.evictions,
             board.probes_accepted, board.requests, board.moves, board.new_spills);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A spill ring of more than 16,384 slots, used past slot 16,384

  task automatic test_ring();
    int size = 16400;
    longint base = RING_AREA - 8 * size;
    int spills = 0;
    logic [31:0] value;
    board.max_cycles = 400000;
    software_start(size, base);

    // Each page takes 16 spill rows, and software releases them before the next page
    // spills. The pages of a round are fetched together, one per set.
    while (spills < size + keep_rolled) begin
      Page round[$];
      for (int set = 0; set < 64 + keep_rolled; set++) begin
        Page page = board.new_page(set, FULL);
        round.push_back(page);
        void'(board.offer_eviction(at(page, board.find_line(page, 0, 0, 7, '{})), FIT));
      end
      wait_offers();
      wait_quiet(20000, "ring warm-up");
      foreach (round[j]) begin
        int chosen[$];
        if (spills >= size) begin
          break;
        end
        for (int k = 0; k < 16 + keep_rolled; k++) begin
          int line = board.find_line(round[j], 0, 0, 6, chosen);
          if (line < 0) begin
            break;
          end
          chosen.push_back(line);
          void'(board.offer_eviction(at(round[j], line), GROW));
          spills++;
        end
        wait_page(round[j]);
        hold_page(round[j]);
        board.rewrite_page(round[j]);
        release_page();
      end
    end
    wait_quiet(20000, "ring");
    if (board.ring_count != size) begin
      board.fail($sformatf("%0d spills written to the ring, expected %0d", board.ring_count, size));
    end
    reg_expect(SPILL_WPTR, '1, 32'(size), "write pointer after a ring's worth of spills");
    reg_expect(STATUS, 32'h2, 32'h2, "full ring");
    if (board.next_region * REGION_UNITS > base - WINDOW) begin
      board.fail("page regions reach into the spill ring");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A fill into a set whose cached pages are hit in every cycle

  task automatic test_fill_starve();
    int stream = 4000;
    int bound = 200;
    Page cached[$];
    Page late;
    Offer offer;
    Write write;
    int waited = 0;
    software_start(64);
    for (int j = 0; j < 4 + keep_rolled; j++) begin
      cached.push_back(board.new_page(77, UNIFORM));
      warm_page(cached[j]);
    end
    late = board.new_page(77, UNIFORM);
    board.fill_latency = 40;

    // Hits of class-2 data, with one line of the fifth page three offers in. The
    // line waits for its request, the fill and the drain of the lines ahead of it.
    for (int k = 0; k < stream + keep_rolled; k++) begin
      void'(board.offer_eviction(at(cached[board.random(4)], board.random(64)), GIVEN, board.pick_pool_of(2)));
      if (k == 2) begin
        offer = board.offer_eviction(at(late, board.random(64)), GIVEN, board.pick_pool_of(2));
      end
    end
    while (offer.accepted < 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (offer.accepted < 0) begin
      board.fail("line of the fifth page not accepted");
    end else begin
      write = board.line_of(offer.address).writes[$];
      while (board.all_writes.exists(write.id) && board.cycle - offer.accepted <= bound) begin
        @(posedge clk);
      end
      if (board.all_writes.exists(write.id)) begin
        board.fail($sformatf("line %h not written %0d cycles after it was accepted, with %0d hits still offered",
                             offer.address, bound, board.ev_offers.size()));
      end else begin
        $display("fill_starve: line %h written %0d cycles after it was accepted, %0d hits still offered",
                 offer.address, board.cycle - offer.accepted, board.ev_offers.size());
        if (board.ev_offers.size() == 0) begin
          board.fail("the hit stream ended before the line was written");
        end
      end
    end
    board.fill_latency = -1;
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A ring made smaller after spills

  // Software moves the ring with the core disabled and empty, in the interface's order:
  // base, size, then a read pointer equal to the write pointer.
  task automatic move_ring(longint base, int size);
    logic [31:0] write_pointer;
    reg_write(CTRL, 32'h0);
    wait_quiet(4000, "ring move");
    reg_expect(STATUS, 32'h007F_1F00, 32'h0, "no entry or row used before the ring moves");
    reg_write(SPILL_BASE_LO, 32'(base));
    reg_write(SPILL_BASE_HI, {27'd0, 5'(base >> 32)});
    reg_write(SPILL_SIZE, 32'(size));
    reg_expect(SPILL_RPTR, '1, 32'd0, "read pointer after a size write");
    reg_read(SPILL_WPTR, write_pointer);
    if (write_pointer != 0) begin
      board.fail($sformatf("write pointer reads %0d after a size write", write_pointer));
    end
    reg_write(SPILL_RPTR, write_pointer);
    board.ring_base = base;
    board.ring_size = size;
    board.ring_count = 0;
    board.ring_next = int'(write_pointer);
    board.ring_ahead.delete();
    reg_write(CTRL, 32'h3);
  endtask

  // Nine spills in a 16-slot ring, released, then the ring moves and shrinks to 3, 2
  // and 1 slots, and one more line spills into it.
  task automatic test_ring_resize();
    int sizes[3] = '{3, 2, 1};
    software_start(16);
    for (int n = 0; n < 3 + keep_rolled; n++) begin
      Page spillers[$];
      Page last;
      int line;
      longint base = RING_AREA + 8 * 64 * (n + 1);
      if (n > 0) begin
        move_ring(RING_AREA, 16);
      end
      for (int j = 0; j < 3 + keep_rolled; j++) begin
        spillers.push_back(board.new_page(40 + 4 * n + j, FULL));
        warm_page(spillers[j]);
      end
      last = board.new_page(40 + 4 * n + 3, FULL);
      warm_page(last);

      // nine spills, released by software
      for (int j = 0; j < 3 + keep_rolled; j++) begin
        int used[$];
        for (int k = 0; k < 3 + keep_rolled; k++) begin
          line = board.find_line(spillers[j], 0, 0, 6, used);
          used.push_back(line);
          void'(board.offer_eviction(at(spillers[j], line), GROW));
        end
      end
      wait_offers();
      wait_quiet(4000, "nine spills");
      reg_expect(SPILL_WPTR, 32'h1FFFF, 32'd9, "write pointer after nine spills");
      handle_spills();

      // the smaller ring takes the next spill
      move_ring(base, sizes[n]);
      line = board.find_line(last, 0, 0, 6, '{});
      evict_now(at(last, line), GROW);
      wait_quiet(4000, "spill into the smaller ring");
      if (!board.in_ring(last.lines[line].spill_location)) begin
        board.fail($sformatf("line %h did not spill into the %0d-slot ring at %h", at(last, line), sizes[n], base));
      end
      handle_spills();
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Forwarding probes against a drain kept forced by one eviction a cycle

  task automatic test_probe_starve();
    Page pages[$];
    Offer asked[$];
    // a forward holds the read step for at most 17 cycles, with five probes ahead
    int step = 17;
    int bound = 6 * step + 2;
    int hold = 48 + 30;
    int worst = 0;
    int spacing = 0;
    longint previous = 0;
    int forwards = 0;
    bit late = 0;
    real rate;
    int next = 0;
    software_start(64);
    for (int j = 0; j < 8 + keep_rolled; j++) begin
      pages.push_back(board.new_page(40 + j, WIDE));
      warm_page(pages[j]);
    end

    // Lines are taken in turn over the eight pages, so a probed line is not written
    // again while its probe is out, and data of class 2 or 3 always fits its slot.
    board.force_dw = 0;
    for (int k = 0; k < hold + 4000 + keep_rolled; k++) begin
      if (k == hold) begin
        board.force_dw = 1;
        board.start_window();
      end
      if (board.ev_offers.size() < 2) begin
        void'(board.offer_eviction(at(pages[next % 8], (next / 8) % 64), GIVEN,
                                   board.pick_pool_of(2 + board.random(2))));
        next++;
      end

      // A line accepted in the last eight cycles may still be in E0 to E4, where its
      // probe waits for the buffer write, so only the older 16 of the last 24 are probed.
      if (k >= hold && board.pr_offers.size() == 0 && !board.pr_valid && board.chance(500)) begin
        asked.push_back(board.offer_probe(board.recent[board.recent.size() - 8 - board.random(16)].address));
      end
      @(posedge clk);
      if (board.probes.size() > 0 && board.cycle - board.probes[0].accepted > bound && !late) begin
        board.fail($sformatf("probe of %h not answered %0d cycles after it was accepted", board.probes[0].address,
                             bound));
        late = 1;
      end
    end
    board.window_open = 0;
    rate = real'(board.window_evictions) / real'(board.window_cycles);
    stop_traffic();
    wait_quiet(20000, "probe starve");

    // Each answer comes at most one step after the previous one or after the cycle in
    // which it would have come without contention.
    foreach (asked[j]) begin
      if (asked[j].probe != null && asked[j].probe.answered) begin
        Probe probe = asked[j].probe;
        longint answered = probe.accepted + probe.latency;
        longint start = (previous > probe.accepted + 5) ? previous : probe.accepted + 5;
        worst = (probe.latency > worst) ? probe.latency : worst;
        spacing = (int'(answered - start) > spacing) ? int'(answered - start) : spacing;
        forwards += int'(probe.kind == 1);
        previous = answered;
      end
    end
    $display("probe starve: %0d probes, %0d forwards, longest answer %0d cycles, %0d after the previous one",
             asked.size(), forwards, worst, spacing);
    $display("probe starve: %0.3f evictions per cycle", rate);
    if (worst > bound) begin
      board.fail($sformatf("a probe answer took %0d cycles, more than %0d", worst, bound));
    end
    if (spacing > step) begin
      board.fail($sformatf("a probe answer came %0d cycles after the previous one, more than %0d", spacing, step));
    end
    if (rate < real'(step - 1) / real'(step)) begin
      board.fail($sformatf("evictions fell to %0.3f per cycle behind the probes", rate));
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A line waiting for a spill row against a drain kept forced by one hit a cycle

  bit hits_stop = 0;

  // Hits of class-2 and class-3 data into the class-5 slots of eight pages, one offered
  // every cycle until hits_stop, first against a held DRAM port so that the buffer fills.
  task automatic hit_stream(Page pages[$], int hold);
    int next = 0;
    board.force_dw = 0;
    for (int k = 0; !hits_stop; k++) begin
      if (k == hold) begin
        board.force_dw = 1;
      end
      if (board.ev_offers.size() < 2) begin
        void'(board.offer_eviction(at(pages[next % 8], (next / 8) % 64), GIVEN,
                                   board.pick_pool_of(2 + board.random(2))));
        next++;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_retry_starve();
    int hold = 48 + 30;
    // a waiting retry gets the port within 16 cycles, so this leaves a wide margin
    int bound = 200;
    Page full[$];
    Page wide[$];
    Page last;
    Page rebuilt;
    Write write;
    logic [31:0] status;
    int filled = 0;
    longint start = 0;
    longint freed = 0;
    longint accepted = 0;
    int line;
    software_start(64);

    // sixteen rows fill the spill table
    for (int j = 0; j < 16 + keep_rolled; j++) begin
      full.push_back(board.new_page(100 + j, FULL));
      warm_page(full[j]);
      evict_now(at(full[j], board.find_line(full[j], 0, 0, 6, '{})), RAW);
    end
    wait_quiet(8000, "retry starve: sixteen rows");
    reg_expect(STATUS, 32'h1F02, 32'h1002, "retry starve: spill table full");

    // the hit pages and the line that waits for a row
    for (int j = 0; j < 8 + keep_rolled; j++) begin
      wide.push_back(board.new_page(120 + j, WIDE));
      warm_page(wide[j]);
    end
    last = board.new_page(116, FULL);
    warm_page(last);
    line = board.find_line(last, 0, 0, 6, '{});
    evict_now(at(last, line), RAW);
    wait_cycles(40);
    write = last.lines[line].writes[$];
    if (write == null || !write.spill || !board.all_writes.exists(write.id)) begin
      board.fail($sformatf("retry starve: line %h is not waiting for a spill row", at(last, line)));
      return;
    end

    // software rebuilds the page whose row names the first ring slot
    foreach (full[j]) begin
      for (int i = 0; i < 64; i++) begin
        if (full[j].lines[i].spill_location == board.ring_base) begin
          rebuilt = full[j];
        end
      end
    end
    if (rebuilt == null) begin
      board.fail("retry starve: no spill row names the first ring slot");
      return;
    end

    // The hits fill the buffer while the DRAM port is held, which gives its depth, and
    // the rebuild comes while they go on.
    hits_stop = 0;
    start = board.cycle;
    fork
      hit_stream(wide, hold);
      begin
        wait_cycles(hold - 20);
        reg_read(STATUS, status);
        filled = status[22:16];
        while (board.cycle < start + hold + 300) begin
          @(posedge clk);
        end
        reg_read(STATUS, status);
        $display("retry starve: %0d of %0d buffer entries used before the rebuild", status[22:16], filled);
        if (status[22:16] < filled - 8) begin
          board.fail($sformatf("retry starve: only %0d of %0d buffer entries used, so the drain is not forced",
                               status[22:16], filled));
        end
        hold_page(rebuilt, 2000);
        board.rewrite_page(rebuilt);
        reg_write(PAGE_RELEASE, 32'd0);
        board.hold_end();
        freed = board.cycle;
        accepted = board.evictions;
        reg_write(SPILL_RPTR, 32'd1);
        while (board.all_writes.exists(write.id) && board.cycle - freed <= bound) begin
          @(posedge clk);
        end
        if (board.all_writes.exists(write.id)) begin
          board.fail($sformatf("line %h not written %0d cycles after a spill row was freed, with %0d hits taken",
                               write.address, bound, board.evictions - accepted));
        end else begin
          $display("retry starve: line %h written %0d cycles after its row was freed, %0d hits taken meanwhile",
                   write.address, board.cycle - freed, board.evictions - accepted);
        end
        hits_stop = 1;
      end
    join
    stop_traffic();
    wait_quiet(20000, "retry starve");
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A third page invalidate written while the first page is held

  // An access with its own time-out, for a slave that may never answer
  task automatic ahb_bounded(bit write, logic [7:0] offset, logic [31:0] wdata, int limit,
                             output logic [31:0] rdata, output bit error, output bit done);
    int waited = 0;
    ahb_post(write, offset, wdata, 3'd2);
    while (ahb_posted != ahb_served && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    done = ahb_posted == ahb_served;
    rdata = ahb_rdata;
    error = ahb_error;
  endtask

  task automatic test_third_invalidate();
    int limit = 200;
    Page pages[3];
    int earlier[3];
    logic [31:0] unused;
    bit error;
    bit done;
    software_start(64);
    for (int j = 0; j < 3 + keep_rolled; j++) begin
      pages[j] = board.new_page(140 + j, PLAIN);
      warm_page(pages[j]);
      earlier[j] = pages[j].requests;
    end

    // the first page held, the second pair waiting
    hold_page(pages[0]);
    issue_hold(pages[1]);
    reg_expect(STATUS, 32'h14, 32'h14, "third invalidate: second pair written while the first page is held");

    // the third pair is refused
    ahb_bounded(1, INVAL_PAGE_LO, pages[2].number[31:0], limit, unused, error, done);
    if (!done) begin
      board.fail($sformatf("write of INVAL_PAGE_LO with an invalidate waiting got no answer in %0d hclk cycles",
                           limit));
      // only a core reset ends the held access now
      core_reset(10);
      return;
    end
    if (!error) begin
      board.fail("write of INVAL_PAGE_LO with an invalidate waiting ended with OKAY");
    end
    ahb_bounded(1, INVAL_PAGE_HI, {30'd0, pages[2].number[33:32]}, limit, unused, error, done);
    if (!done || !error) begin
      board.fail($sformatf("write of INVAL_PAGE_HI with an invalidate waiting: %s", !done ? "no answer" : "OKAY"));
    end
    reg_expect(INVAL_PAGE_LO, '1, pages[1].number[31:0], "third invalidate: waiting page after the refused writes");
    reg_expect(STATUS, 32'h14, 32'h14, "third invalidate: after the refused writes");

    // the first release lets the second invalidate proceed
    reg_write(PAGE_RELEASE, 32'd0);
    board.hold_end();
    hold_page(pages[1], 200, 1);
    release_page();

    // the third pair written now is taken
    hold_page(pages[2]);
    release_page();

    // each page was invalidated once
    for (int j = 0; j < 3 + keep_rolled; j++) begin
      evict_now(at(pages[j], 1), FIT);
      wait_request(pages[j], earlier[j] + 1);
      wait_page(pages[j]);
      evict_now(at(pages[j], 2), FIT);
      wait_page(pages[j]);
      expect_requests(pages[j], earlier[j] + 1, "third invalidate: lines after the releases");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // The held lines of a released page against a drain kept forced by one hit a cycle

  task automatic test_held_starve();
    int hold = 48 + 30;
    // a held line is read, misses, is filled and is written in about 100 cycles
    int bound = 300;
    Page wide[$];
    Page page;
    int lines[2];
    Write writes[2];
    longint written[2];
    logic [31:0] status;
    int filled = 0;
    longint start = 0;
    longint released = 0;
    longint accepted = 0;
    software_start(64);

    // eight hit pages and the page that is held
    for (int j = 0; j < 8 + keep_rolled; j++) begin
      wide.push_back(board.new_page(60 + j, WIDE));
      warm_page(wide[j]);
    end
    page = board.new_page(68, WIDE);
    warm_page(page);
    hold_page(page);

    // two lines of the held page wait in the buffer
    lines[0] = board.find_line(page, 0, 5, 5, '{});
    lines[1] = board.find_line(page, 0, 5, 5, '{lines[0]});
    for (int j = 0; j < 2 + keep_rolled; j++) begin
      void'(board.offer_eviction(at(page, lines[j]), GIVEN, board.pick_pool_of(2 + board.random(2))));
    end
    wait_offers();
    wait_cycles(20);

    // The buffer fills while the DRAM port is held, which gives its depth, and stays
    // above the forced-drain level once the hits go on at full rate.
    hits_stop = 0;
    start = board.cycle;
    fork
      hit_stream(wide, hold);
      begin
        wait_cycles(hold - 20);
        reg_read(STATUS, status);
        filled = status[22:16];
        while (board.cycle < start + hold + 300) begin
          @(posedge clk);
        end
        reg_read(STATUS, status);
        $display("held starve: %0d of %0d buffer entries used before the release", status[22:16], filled);
        if (status[22:16] < filled - 8) begin
          board.fail($sformatf("held starve: only %0d of %0d buffer entries used, so the drain is not forced",
                               status[22:16], filled));
        end
        reg_write(PAGE_RELEASE, 32'd0);
        board.hold_end();
        released = board.cycle;
        accepted = board.evictions;
        for (int j = 0; j < 2 + keep_rolled; j++) begin
          writes[j] = page.lines[lines[j]].writes[$];
          written[j] = -1;
        end
        while ((written[0] < 0 || written[1] < 0) && board.cycle - released <= bound) begin
          @(posedge clk);
          for (int j = 0; j < 2 + keep_rolled; j++) begin
            if (written[j] < 0 && !board.all_writes.exists(writes[j].id)) begin
              written[j] = board.cycle;
            end
          end
        end
        for (int j = 0; j < 2 + keep_rolled; j++) begin
          if (written[j] < 0) begin
            board.fail($sformatf("held line %h not written %0d cycles after its page was released, %0d hits taken",
                                 writes[j].address, board.cycle - released, board.evictions - accepted));
          end else begin
            $display("held starve: line %h written %0d cycles after the release", writes[j].address,
                     written[j] - released);
          end
        end
        $display("held starve: %0d hits taken after the release", board.evictions - accepted);
        hits_stop = 1;
      end
    join
    stop_traffic();
    wait_quiet(20000, "held starve");
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A third invalidate pair whose writes fall on both sides of the taking of the second

  // core reset after a failed check, so that the next d starts clean
  task automatic split_recover();
    board.held = null;
    board.deferred_address.delete();
    board.deferred_pool.delete();
    board.force_dw = -1;
    core_reset(10);
    software_start(64);
  endtask

  task automatic test_split_pair();
    int limit = 200;
    software_start(64);

    // The first page is held once its data write is accepted, and the second invalidate
    // is taken at once behind its early release. The DRAM port opens d cycles after the
    // address phase of the third pair's INVAL_PAGE_LO, which moves that taking across
    // the two writes of the pair.
    for (int d = 0; d < 14 + keep_rolled; d++) begin
      Page pages[3];
      int earlier[3];
      logic [33:0] number;
      logic [31:0] unused;
      bit low_error;
      bit low_done;
      bit high_error;
      bit high_done;
      string low_answer;
      string high_answer;
      bit refused;
      int line;
      int waited;
      int errors;

      // three pages, the last two with the same page bits 33:32
      pages[0] = board.new_page(160 + 3 * d, PLAIN);
      pages[1] = board.new_page(161 + 3 * d, PLAIN);
      do begin
        number = {pages[1].number[33:32], 24'(board.random64()), 8'(162 + 3 * d)};
      end while (board.pages.exists(number));
      pages[2] = board.create_page(number, PLAIN);
      for (int j = 0; j < 3 + keep_rolled; j++) begin
        warm_page(pages[j]);
        earlier[j] = pages[j].requests;
      end
      errors = board.errors;

      // a line of the first page held in the DRAM write register
      board.force_dw = 0;
      evict_now(at(pages[0], board.find_line(pages[0], 0, 1, 7, '{})), FIT);
      waited = 0;
      while (!board.s_dw_valid && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!board.s_dw_valid) begin
        board.fail($sformatf("split pair d=%0d: no dw_ offer for the line of the first page", d));
      end

      // the first invalidate and its release, the second pair waiting
      issue_hold(pages[0]);
      reg_write(PAGE_RELEASE, 32'd0);
      issue_hold(pages[1]);
      reg_expect(STATUS, 32'h14, 32'h04, $sformatf("split pair d=%0d: second pair waiting", d));

      // the third pair, back to back, with the DRAM port opening d cycles into it
      fork
        begin
          ahb_bounded(1, INVAL_PAGE_LO, pages[2].number[31:0], limit, unused, low_error, low_done);
          ahb_bounded(1, INVAL_PAGE_HI, {30'd0, pages[2].number[33:32]}, limit, unused, high_error, high_done);
        end
        begin
          wait (ahb_phase == 1);
          wait_cycles(d);
          board.force_dw = 1;
        end
      join
      if (!low_done || !high_done) begin
        board.fail($sformatf("split pair d=%0d: a write of the third pair got no answer in %0d hclk cycles", d,
                             limit));
        split_recover();
        continue;
      end
      low_answer = low_error ? "ERROR" : "OKAY";
      high_answer = high_error ? "ERROR" : "OKAY";
      $display("split pair d=%0d: INVAL_PAGE_LO %s, INVAL_PAGE_HI %s", d, low_answer, high_answer);
      if (low_error != high_error) begin
        board.fail($sformatf("split pair d=%0d: INVAL_PAGE_LO ended with %s and INVAL_PAGE_HI with %s", d,
                             low_answer, high_answer));
      end
      refused = low_error;

      // the first page was held and released once its data write was accepted
      wait_page(pages[0], limit);
      board.hold_start(pages[0]);
      board.hold_end();

      // the second page is held with no invalidate waiting behind it
      poll_status(4, 1, 50, $sformatf("split pair d=%0d: second page held", d));
      reg_expect(STATUS, 32'h14, refused ? 32'h10 : 32'h14,
                 $sformatf("split pair d=%0d: second page held, third pair %s", d, refused ? "refused" : "waiting"));
      reg_expect(INVAL_PAGE_LO, '1, refused ? pages[1].number[31:0] : pages[2].number[31:0],
                 $sformatf("split pair d=%0d: invalidate page", d));
      if (board.errors > errors) begin
        split_recover();
        continue;
      end
      board.hold_start(pages[1]);

      // Once released, the second page is not held again and its lines are placed.
      reg_write(PAGE_RELEASE, 32'd0);
      board.hold_end();
      if (refused) begin
        reg_expect(STATUS, 32'h14, 32'h0, $sformatf("split pair d=%0d: second page released", d));
      end
      line = board.find_line(pages[1], 0, 1, 7, '{});
      evict_now(at(pages[1], line), FIT);
      wait_page(pages[1], 1000);
      if (board.errors > errors) begin
        board.fail($sformatf("split pair d=%0d: line %h of the released second page was not written", d,
                             at(pages[1], line)));
        split_recover();
        continue;
      end

      // the third pair written again once no invalidate is busy, or taken the first time
      if (refused) begin
        poll_status(2, 0, 50, $sformatf("split pair d=%0d: no invalidate busy", d));
        hold_page(pages[2], limit);
      end else begin
        hold_page(pages[2], limit, 1);
      end
      release_page();

      // each page was invalidated once
      for (int j = 0; j < 3 + keep_rolled; j++) begin
        if (j != 1) begin
          evict_now(at(pages[j], board.find_line(pages[j], 0, 0, 7, '{})), FIT);
          wait_request(pages[j], earlier[j] + 1);
          wait_page(pages[j], 1000);
        end
        evict_now(at(pages[j], board.find_line(pages[j], 0, 0, 7, '{})), FIT);
        wait_page(pages[j], 1000);
        expect_requests(pages[j], earlier[j] + 1, $sformatf("split pair d=%0d: lines after the releases", d));
      end
      if (board.errors > errors) begin
        split_recover();
      end
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // Single cycles of dw_ready low between high ones

  task automatic test_single_lows();
    // measured on the RTL: no high cycle missed
    int bound = 2;
    Page pages[$];
    software_start(64);
    for (int j = 0; j < 8 + keep_rolled; j++) begin
      pages.push_back(board.new_page(210 + j, WIDE));
      warm_page(pages[j]);
    end

    // Lines wait while dw_ready is held low, and then dw_ready is low at random but never
    // two cycles running, so every high cycle must carry a write. A regular pattern (one
    // low in two, three or four cycles) is not enough, since a drain held back in the
    // cycle after each low would still keep up with it.
    for (int trial = 0; trial < 4 + keep_rolled; trial++) begin
      logic [31:0] status;
      int filled;
      int lines[8][$];
      longint first;
      longint ready_start = 0;
      longint writes_start = 0;
      longint high;
      longint written;
      bit low;
      foreach (lines[j]) begin
        lines[j].delete();
      end
      board.force_dw = 0;
      for (int k = 0; k < 40; k++) begin
        Page page = pages[k % 8];
        int line = board.find_line(page, 0, 1, 7, lines[k % 8]);
        lines[k % 8].push_back(line);
        void'(board.offer_eviction(at(page, line), FIT));
      end
      wait_cycles(120);
      reg_read(STATUS, status);
      filled = status[22:16];

      // The first cycles are left out, because the register was held for long and the
      // next reads start only once dw_ready is back. The count stops with eight lines left.
      first = board.dw_transfers;
      low = 0;
      for (int elapsed = 0; elapsed < 400 && board.dw_transfers - first < filled - 8; elapsed++) begin
        low = !low && board.random(2) == 0;
        board.force_dw = low ? 0 : 1;
        @(posedge clk);
        if (elapsed == 7) begin
          ready_start = board.dw_ready_cycles;
          writes_start = board.dw_transfers;
        end
      end
      high = board.dw_ready_cycles - ready_start;
      written = board.dw_transfers - writes_start;
      $display("single lows %0d: %0d writes in %0d cycles of dw_ready high, %0d entries used at the start", trial,
               written, high, filled);
      if (high - written > bound) begin
        board.fail($sformatf("single lows %0d: %0d of %0d cycles of dw_ready high carried no write while lines waited",
                             trial, high - written, high));
      end
      board.force_dw = -1;
      wait_offers();
      wait_quiet(6000, "single lows");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // A fill written while a missed lookup of its set is in E2 to E4

  task automatic test_fill_beside_lookup();
    software_start(64);

    // The first page's record arrives 40 cycles after its request, and a line of a
    // second page of the same set is offered d cycles from then, which moves the second
    // page's lookup across the first page's fill write. The lookup carries the set's tag
    // words from its read, and the fill must reach the word of the filled way in that
    // copy, or the second fill writes that word back with the first page's way invalid
    // or with the other word's ways in it. In the second half of the trials two pages are
    // cached in the set first, so that both fills go to the other tag word. No set holds
    // more than four pages here, and the victim is then always an invalid way, so every
    // page is requested once and hits afterwards.
    for (int trial = 0; trial < 32 + keep_rolled; trial++) begin
      int d = trial % 16 - 4;
      bit upper = trial >= 16;
      Page pages[$];
      Page first;
      Page second;
      Offer late;
      longint due;
      if (upper) begin
        for (int j = 0; j < 2 + keep_rolled; j++) begin
          pages.push_back(board.new_page(100 + trial, PLAIN));
          warm_page(pages[j]);
        end
      end
      first = board.new_page(100 + trial, PLAIN);
      second = board.new_page(100 + trial, PLAIN);
      pages.push_back(first);
      pages.push_back(second);
      board.fill_latency = 40;
      void'(board.offer_eviction(at(first, board.find_line(first, 0, 0, 7, '{})), FIT));
      wait_request(first, 1);
      due = fill_due(first);
      board.fill_latency = -1;
      late = board.offer_eviction(at(second, board.find_line(second, 0, 0, 7, '{})), FIT, 0, due + d);
      wait_offers();
      wait_quiet(4000, "fill beside a lookup");
      $display("fill beside a lookup %0d: %s tag word, second page's line accepted %0d cycles from the first fill",
               trial, upper ? "upper" : "lower", late.accepted - due - 1);
      foreach (pages[j]) begin
        void'(board.offer_eviction(at(pages[j], board.find_line(pages[j], 0, 0, 7, '{})), FIT));
      end
      wait_offers();
      wait_quiet(4000, "fill beside a lookup");
      foreach (pages[j]) begin
        expect_requests(pages[j], 1, $sformatf("fill beside a lookup %0d: line after the fills", trial));
      end
    end
    final_checks();
  endtask

  // starvation under a forced drain, third invalidate pairs, single dw_ready lows and a fill beside a
  // lookup of its set, with a core reset between the cases
  task automatic test_review5();
    test_retry_starve();
    core_reset(10);
    test_third_invalidate();
    core_reset(10);
    test_held_starve();
    core_reset(10);
    test_split_pair();
    core_reset(10);
    test_single_lows();
    core_reset(10);
    test_fill_beside_lookup();
  endtask

  // ------------------------------------------------------------------
  // The run

  logic [511:0] pool_file [0:POOL_MAX*10];
  logic [511:0] layout_file [0:LAYOUT_MAX*10];
  logic [511:0] placement_file [0:PLACEMENT_MAX*4];
  bit go = 0;

  initial begin
    logic [511:0] layout_rows[];
    logic [511:0] placement_rows[];
    int seed = 1;
    board = new;
    if (!$value$plusargs("test=%s", board.test_name)) begin
      board.test_name = "workload";
    end
    if ($value$plusargs("trace_page=%h", board.trace_page)) begin
      $display("tracing page %h", board.trace_page);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      board.rng_state = board.rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    end
    foreach (pool_file[j]) pool_file[j] = '0;
    foreach (layout_file[j]) layout_file[j] = '0;
    foreach (placement_file[j]) placement_file[j] = '0;
    $readmemh("tests/cases/lines.hex", pool_file);
    $readmemh("tests/cases/layout.hex", layout_file);
    $readmemh("tests/cases/placement.hex", placement_file);
    board.pool_rows = new[POOL_MAX * 10 + 1];
    layout_rows = new[LAYOUT_MAX * 10 + 1];
    placement_rows = new[PLACEMENT_MAX * 4 + 1];
    foreach (pool_file[j]) board.pool_rows[j] = pool_file[j];
    foreach (layout_file[j]) layout_rows[j] = layout_file[j];
    foreach (placement_file[j]) placement_rows[j] = placement_file[j];
    board.check_cases(layout_rows, placement_rows);
    if (board.errors > 0) begin
      finish_run();
    end
    power_on();
    go = 1;
  end

  // each run is its own process, so that no one generated function grows too large
  initial begin
    wait (go);
    case (board.test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "resets": test_resets();
      "mbist": test_mbist();
      "review1", "review2", "review3", "review4", "review5", "random", "ring": ;
      default: board.fail($sformatf("unknown test %s", board.test_name));
    endcase
    if (board.test_name != "review1" && board.test_name != "review2" && board.test_name != "review3" &&
        board.test_name != "random" && board.test_name != "ring" && board.test_name != "review4" &&
        board.test_name != "review5") begin
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "review1") begin
      test_review1();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "review2") begin
      test_review2();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "review3") begin
      test_review3();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "review4") begin
      test_review4();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "review5") begin
      test_review5();
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (board.test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

endmodule
