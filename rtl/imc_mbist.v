// March C- memory BIST for the record, tag and buffer SRAMs at clk speed.
// The selected groups are tested one after another, each twice: once on a solid
// background and once on a checkerboard (alternating bits, inverted on odd rows).
// The sequencer state names the operation of the next cycle, the operation registers
// drive the collars, and the read data is compared one cycle later into sticky
// fail bits, one per macro.
module imc_mbist (
    input  wire          clk,
    input  wire          rst,
    input  wire          start,
    input  wire [2:0]    groups,
    output wire          busy,
    output wire          done,
    output wire [17:0]   fail,
    output wire          meta_bist_en,
    output wire          meta_ce,
    output wire          meta_we,
    output wire [7:0]    meta_addr,
    output wire [127:0]  meta_wdata,
    input  wire [1023:0] meta_rdata,
    output wire          tag_bist_en,
    output wire          tag_ce,
    output wire          tag_we,
    output wire [7:0]    tag_addr,
    output wire [63:0]   tag_wdata,
    input  wire [127:0]  tag_rdata,
    output wire          buf_bist_en,
    output wire          buf_wen,
    output wire [5:0]    buf_waddr,
    output wire [63:0]   buf_wdata,
    output wire          buf_ren,
    output wire [5:0]    buf_raddr,
    input  wire [511:0]  buf_rdata
);

    // sequencer state
    reg       busy_r;
    reg       done_r;
    reg [2:0] pending;
    reg [2:0] group;
    reg       checkerboard;
    reg [2:0] element;
    reg       write_half;
    reg [7:0] count;

    // March C- elements
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    wire       running = |group;
    wire       has_read = element != 3'd0;
    wire       has_write = element != 3'd5;
    wire       do_read = running & has_read & ~write_half;
    wire       do_write = running & has_write & (write_half | ~has_read);
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire [7:0] address = count ^ {8{descending}};
    wire       last_address = group[2] ? (count[5:0] == 6'd63) : (count == 8'd255);
    wire       element_done = running & ~(do_read & has_write) & last_address;
    wire       pass_done = element_done & (element == 3'd5);
    wire       group_done = pass_done & checkerboard;

    // data value: reads expect the complement of what the element writes
    wire       value = do_read ? ~element[0] : element[0];
    wire       even_bit = value ^ (checkerboard & address[0]);
    wire       odd_bit = value ^ (checkerboard & ~address[0]);

    // lowest pending group first
    wire [2:0] next_group = pending & ~(pending - 3'd1);

    // operation and compare registers
    reg [2:0] op_group;
    reg       op_ce;
    reg       op_we;
    reg       op_read;
    reg [7:0] op_addr;
    reg       op_even;
    reg       op_odd;
    reg [2:0] cmp_group;
    reg       cmp_even;
    reg       cmp_odd;
    reg [17:0] fail_r;

    wire      draining = (|op_group) | (|cmp_group);

    // sequencer
    always @(posedge clk) begin
        if (rst) begin
            busy_r <= 1'b0;
            done_r <= 1'b0;
            pending <= 3'd0;
            group <= 3'd0;
            checkerboard <= 1'b0;
            element <= 3'd0;
            write_half <= 1'b0;
            count <= 8'd0;
        end else if (start & ~busy_r) begin
            busy_r <= 1'b1;
            done_r <= 1'b0;
            pending <= groups;
        end else if (busy_r) begin
            if (!running) begin
                if (|pending) begin
                    group <= next_group;
                    pending <= pending & ~next_group;
                end else if (!draining) begin
                    busy_r <= 1'b0;
                    done_r <= 1'b1;
                end
            end else if (do_read & has_write) begin
                write_half <= 1'b1;
            end else begin
                write_half <= 1'b0;
                count <= last_address ? 8'd0 : count + 8'd1;
                if (element_done) begin
                    element <= pass_done ? 3'd0 : element + 3'd1;
                end
                if (pass_done) begin
                    checkerboard <= ~checkerboard;
                end
                if (group_done) begin
                    group <= 3'd0;
                end
            end
        end
    end

    // collar drive
    always @(posedge clk) begin
        if (rst) begin
            op_group <= 3'd0;
            op_ce <= 1'b0;
            op_we <= 1'b0;
            op_read <= 1'b0;
        end else begin
            op_group <= group;
            op_ce <= do_read | do_write;
            op_we <= do_write;
            op_read <= do_read;
        end
    end

    always @(posedge clk) begin
        op_addr <= address;
        op_even <= even_bit;
        op_odd <= odd_bit;
    end

    // compare one cycle after the read
    always @(posedge clk) begin
        if (rst) begin
            cmp_group <= 3'd0;
        end else begin
            cmp_group <= op_group & {3{op_read}};
        end
    end

    always @(posedge clk) begin
        cmp_even <= op_even;
        cmp_odd <= op_odd;
    end

    wire [127:0] expected = {64{cmp_odd, cmp_even}};
    wire [17:0]  mismatch;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_meta
            assign mismatch[k] = cmp_group[0] & (|(meta_rdata[128*k +: 128] ^ expected));
        end
        for (k = 0; k < 2; k = k + 1) begin : g_tag
            assign mismatch[8 + k] = cmp_group[1] & (|(tag_rdata[64*k +: 64] ^ expected[63:0]));
        end
        for (k = 0; k < 8; k = k + 1) begin : g_buf
            assign mismatch[10 + k] = cmp_group[2] & (|(buf_rdata[64*k +: 64] ^ expected[63:0]));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | (start & ~busy_r)) begin
            fail_r <= 18'd0;
        end else begin
            fail_r <= fail_r | mismatch;
        end
    end

    // outputs
    assign busy = busy_r;
    assign done = done_r;
    assign fail = fail_r;

    assign meta_bist_en = op_group[0];
    assign meta_ce = op_ce;
    assign meta_we = op_we;
    assign meta_addr = op_addr;
    assign meta_wdata = {64{op_odd, op_even}};

    assign tag_bist_en = op_group[1];
    assign tag_ce = op_ce;
    assign tag_we = op_we;
    assign tag_addr = op_addr;
    assign tag_wdata = {32{op_odd, op_even}};

    assign buf_bist_en = op_group[2];
    assign buf_wen = op_we;
    assign buf_waddr = op_addr[5:0];
    assign buf_wdata = {32{op_odd, op_even}};
    assign buf_ren = op_read;
    assign buf_raddr = op_addr[5:0];

endmodule
