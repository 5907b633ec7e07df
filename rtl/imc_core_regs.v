// Register file in the core domain, reached from the AHB slave over a four-phase handshake.
// A request is served on the first edge that sees the synchronized acc_req high with acc_ack low,
// and the answer (acc_rdata, acc_error) is launched on the same edge as acc_ack rises and
// held until the next request. The handshake half comes out of reset with acc_ack high and
// waits to see acc_req low first, so a request left over from before a reset is never served.
module imc_core_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        fabric_rst_seen,

    input  wire        acc_req,
    input  wire        acc_write,
    input  wire [7:2]  acc_addr,
    input  wire [31:0] acc_wdata,
    output wire        acc_ack,
    output wire [31:0] acc_rdata,
    output wire        acc_error,

    output wire        ctrl_enable,
    output wire        ctrl_irq_enable,
    output wire [36:0] spill_base,
    output wire [15:0] spill_size,
    output wire [16:0] spill_rptr,
    output wire        spill_size_write,
    output wire [3:0]  spill_row_sel,
    output wire        inval_valid,
    output wire [33:0] inval_page,
    output wire        release_req,
    output wire        mbist_start,
    output wire [2:0]  mbist_groups,
    output wire        core_irq,

    input  wire        init_done,
    input  wire        spill_full,
    input  wire        inval_ready,
    input  wire        inval_busy,
    input  wire        page_held,
    input  wire [4:0]  spill_rows_used,
    input  wire [6:0]  buffer_used,
    input  wire [16:0] spill_wptr,
    input  wire [39:0] spill_row_addr,
    input  wire [36:0] spill_row_loc,
    input  wire        spill_row_valid,
    input  wire        core_idle,
    input  wire        count_evict,
    input  wire        count_probe,
    input  wire        count_miss,
    input  wire        count_move,
    input  wire        count_spill,

    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire [17:0] mbist_fail
);

    // register offsets, word index
    localparam [5:0] CTRL              = 6'h00;
    localparam [5:0] STATUS            = 6'h01;
    localparam [5:0] EVICT_COUNT       = 6'h02;
    localparam [5:0] PROBE_COUNT       = 6'h03;
    localparam [5:0] MISS_COUNT        = 6'h04;
    localparam [5:0] MOVE_COUNT        = 6'h05;
    localparam [5:0] SPILL_COUNT       = 6'h06;
    localparam [5:0] SPILL_BASE_LO     = 6'h08;
    localparam [5:0] SPILL_BASE_HI     = 6'h09;
    localparam [5:0] SPILL_SIZE        = 6'h0A;
    localparam [5:0] SPILL_RPTR        = 6'h0B;
    localparam [5:0] SPILL_WPTR        = 6'h0C;
    localparam [5:0] SPILL_ROW         = 6'h0D;
    localparam [5:0] SPILL_ROW_ADDR_LO = 6'h0E;
    localparam [5:0] SPILL_ROW_ADDR_HI = 6'h0F;
    localparam [5:0] SPILL_ROW_LOC     = 6'h10;
    localparam [5:0] INVAL_PAGE_LO     = 6'h11;
    localparam [5:0] INVAL_PAGE_HI     = 6'h12;
    localparam [5:0] PAGE_RELEASE      = 6'h13;
    localparam [5:0] MBIST_CTRL        = 6'h14;
    localparam [5:0] MBIST_STATUS      = 6'h15;
    localparam [5:0] MBIST_FAIL        = 6'h16;

    // handshake
    wire handshake_rst = rst | fabric_rst_seen;
    wire req_seen;

    imc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk (clk),
        .rst (handshake_rst),
        .d   (acc_req),
        .q   (req_seen)
    );

    reg        ack;
    reg        error_r;
    reg [31:0] rdata_r;

    // registers
    reg        enable;
    reg        irq_enable;
    reg [31:3] base_lo;
    reg [4:0]  base_hi;
    reg [15:0] size_r;
    reg [16:0] rptr_r;
    reg [3:0]  row_sel;
    reg [31:0] page_lo;
    reg [1:0]  page_hi;
    reg        inval_valid_r;
    reg        release_r;
    reg [2:0]  groups_r;
    reg        start_r;
    reg        irq_r;
    wire [31:0] evict_count;
    wire [31:0] probe_count;
    wire [31:0] miss_count;
    wire [31:0] move_count;
    wire [31:0] spill_count;

    // decode
    wire [5:0] index = acc_addr;
    reg        mapped;
    reg [31:0] read_value;

    always @(*) begin
        mapped = 1'b1;
        read_value = 32'd0;
        case (index)
            CTRL:              read_value = {30'd0, irq_enable, enable};
            STATUS:            read_value = {9'd0, buffer_used, 3'd0, spill_rows_used, 3'd0, page_held,
                                             mbist_busy, inval_valid_r | inval_busy, spill_full, init_done};
            EVICT_COUNT:       read_value = evict_count;
            PROBE_COUNT:       read_value = probe_count;
            MISS_COUNT:        read_value = miss_count;
            MOVE_COUNT:        read_value = move_count;
            SPILL_COUNT:       read_value = spill_count;
            SPILL_BASE_LO:     read_value = {base_lo, 3'd0};
            SPILL_BASE_HI:     read_value = {27'd0, base_hi};
            SPILL_SIZE:        read_value = {16'd0, size_r};
            SPILL_RPTR:        read_value = {15'd0, rptr_r};
            SPILL_WPTR:        read_value = {15'd0, spill_wptr};
            SPILL_ROW:         read_value = {28'd0, row_sel};
            SPILL_ROW_ADDR_LO: read_value = spill_row_addr[31:0];
            SPILL_ROW_ADDR_HI: read_value = {spill_row_valid, 10'd0, spill_row_loc[36:32], 8'd0, spill_row_addr[39:32]};
            SPILL_ROW_LOC:     read_value = spill_row_loc[31:0];
            INVAL_PAGE_LO:     read_value = page_lo;
            INVAL_PAGE_HI:     read_value = 32'd0;
            PAGE_RELEASE:      read_value = 32'd0;
            MBIST_CTRL:        read_value = {29'd0, groups_r};
            MBIST_STATUS:      read_value = {25'd0, |mbist_fail[17:10], |mbist_fail[9:8], |mbist_fail[7:0],
                                             2'd0, mbist_done, mbist_busy};
            MBIST_FAIL:        read_value = {14'd0, mbist_fail};
            default:           mapped = 1'b0;
        endcase
    end

    // A write to the invalidate page ends with ERROR and changes nothing while an
    // invalidate waits, because inval_page must stay stable until it is taken. Holding
    // the write instead would stall the bus for good once the invalidate in progress
    // waits for a PAGE_RELEASE through this same slave. A pair is refused as a whole:
    // after a refused write of INVAL_PAGE_LO, writes of INVAL_PAGE_HI end with ERROR
    // too, until a write of INVAL_PAGE_LO is taken, since the invalidate may be taken
    // between the two writes and INVAL_PAGE_HI would then issue a page made of the
    // new bits 33:32 and the old bits 31:0.
    reg  pair_refused;
    wire inval_write = acc_write & ((index == INVAL_PAGE_LO) | (index == INVAL_PAGE_HI));
    wire inval_lo_write = acc_write & (index == INVAL_PAGE_LO);
    wire refused = (inval_write & inval_valid_r) | (acc_write & (index == INVAL_PAGE_HI) & pair_refused);
    wire request = req_seen & ~ack & ~handshake_rst;
    wire write = request & acc_write & mapped & ~refused;

    // A reset that finds acc_ack low raises it with an error answer, so a request caught by the
    // reset ends with ERROR. An answer already given is left alone, since the fabric may be sampling it.
    always @(posedge clk) begin
        if (handshake_rst) begin
            ack <= 1'b1;
            if (!ack) begin
                error_r <= 1'b1;
            end
        end else if (ack) begin
            if (!req_seen) begin
                ack <= 1'b0;
            end
        end else if (request) begin
            ack <= 1'b1;
            error_r <= ~mapped | refused;
            rdata_r <= acc_write ? 32'd0 : read_value;
        end
    end

    // control registers
    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            irq_enable <= 1'b0;
            base_lo <= 29'd0;
            base_hi <= 5'd0;
            size_r <= 16'd0;
            rptr_r <= 17'd0;
            row_sel <= 4'd0;
            page_lo <= 32'd0;
            page_hi <= 2'd0;
            groups_r <= 3'd0;
        end else if (write) begin
            case (index)
                CTRL: begin
                    enable <= acc_wdata[0];
                    irq_enable <= acc_wdata[1];
                end
                SPILL_BASE_LO: base_lo <= acc_wdata[31:3];
                SPILL_BASE_HI: base_hi <= acc_wdata[4:0];
                SPILL_SIZE: begin
                    size_r <= acc_wdata[15:0];
                    rptr_r <= 17'd0;
                end
                SPILL_RPTR:    rptr_r <= acc_wdata[16:0];
                SPILL_ROW:     row_sel <= acc_wdata[3:0];
                INVAL_PAGE_LO: page_lo <= acc_wdata;
                INVAL_PAGE_HI: page_hi <= acc_wdata[1:0];
                MBIST_CTRL:    groups_r <= acc_wdata[2:0];
                default: ;
            endcase
        end
    end

    // refused pair: set by a refused write of INVAL_PAGE_LO, cleared by a taken one
    always @(posedge clk) begin
        if (rst) begin
            pair_refused <= 1'b0;
        end else if (request & inval_lo_write) begin
            pair_refused <= inval_valid_r;
        end
    end

    // commands
    always @(posedge clk) begin
        if (rst) begin
            inval_valid_r <= 1'b0;
            release_r <= 1'b0;
            start_r <= 1'b0;
        end else begin
            release_r <= write & (index == PAGE_RELEASE);
            if (write & (index == INVAL_PAGE_HI)) begin
                inval_valid_r <= 1'b1;
            end else if (inval_ready) begin
                inval_valid_r <= 1'b0;
            end
            start_r <= write & (index == MBIST_CTRL) & acc_wdata[8] & core_idle & ~mbist_busy;
        end
    end

    // interrupt, registered so that the fabric side synchronizes a clean level
    always @(posedge clk) begin
        if (rst) begin
            irq_r <= 1'b0;
        end else begin
            irq_r <= irq_enable & (|spill_rows_used);
        end
    end

    // event counters
    // The pulses are registered first, because they arrive late from the core.
    reg [4:0] count_pulse;

    always @(posedge clk) begin
        if (rst) begin
            count_pulse <= 5'd0;
        end else begin
            count_pulse <= {count_spill, count_move, count_miss, count_probe, count_evict};
        end
    end

    imc_counter u_evict_count (.clk(clk), .rst(rst), .increment(count_pulse[0]), .value(evict_count));
    imc_counter u_probe_count (.clk(clk), .rst(rst), .increment(count_pulse[1]), .value(probe_count));
    imc_counter u_miss_count  (.clk(clk), .rst(rst), .increment(count_pulse[2]), .value(miss_count));
    imc_counter u_move_count  (.clk(clk), .rst(rst), .increment(count_pulse[3]), .value(move_count));
    imc_counter u_spill_count (.clk(clk), .rst(rst), .increment(count_pulse[4]), .value(spill_count));

    // outputs
    assign acc_ack = ack;
    assign acc_rdata = rdata_r;
    assign acc_error = error_r;

    // The core is held disabled while MBIST owns the SRAMs.
    assign ctrl_enable = enable & ~mbist_busy;
    assign ctrl_irq_enable = irq_enable;
    assign spill_base = {base_hi, base_lo, 3'd0};
    assign spill_size = size_r;
    assign spill_rptr = rptr_r;
    assign spill_size_write = write & (index == SPILL_SIZE);
    assign spill_row_sel = row_sel;
    assign inval_valid = inval_valid_r;
    assign release_req = release_r;
    assign inval_page = {page_hi, page_lo};
    assign mbist_start = start_r;
    assign mbist_groups = groups_r;
    assign core_irq = irq_r;

endmodule
