// -----------------------------------------------------------------------------
// reset_x_tb.v
// Four-state check of the top's control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    // Minimum reset lengths of the Interface document, section 7.2
    localparam CORE_RESET_CYCLES   = 16;
    localparam FABRIC_RESET_CYCLES = 4;
    localparam CHECK_CYCLES        = 200;

    reg          clk;
    reg          rst_n;
    reg          hclk;
    reg          hresetn;

    reg          mem_rd_valid;
    reg  [255:0] mem_rd_data;
    reg  [7:0]   mem_rd_tag;
    wire         mem_rd_ready;
    wire         mem_wr_valid;
    wire [255:0] mem_wr_data;
    reg          mem_wr_ready;
    wire         mem_req_valid;
    wire         mem_req_write;
    wire [27:0]  mem_req_addr;
    wire [3:0]   mem_req_len;
    wire [7:0]   mem_req_tag;
    reg          mem_req_ready;

    reg          ahb_sel;
    reg  [31:0]  ahb_addr;
    reg  [1:0]   ahb_trans;
    reg          ahb_write;
    reg  [2:0]   ahb_size;
    reg  [2:0]   ahb_burst;
    reg  [3:0]   ahb_prot;
    reg          ahb_ready;
    reg  [31:0]  ahb_wdata;
    wire [31:0]  ahb_rdata;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire         irq;

    reg  [19:0]  scan_in;
    wire [19:0]  scan_out;
    reg          scan_en;
    reg          test_mode;

    spgemm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .mem_rd_valid  (mem_rd_valid),
        .mem_rd_data   (mem_rd_data),
        .mem_rd_tag    (mem_rd_tag),
        .mem_rd_ready  (mem_rd_ready),
        .mem_wr_valid  (mem_wr_valid),
        .mem_wr_data   (mem_wr_data),
        .mem_wr_ready  (mem_wr_ready),
        .mem_req_valid (mem_req_valid),
        .mem_req_write (mem_req_write),
        .mem_req_addr  (mem_req_addr),
        .mem_req_len   (mem_req_len),
        .mem_req_tag   (mem_req_tag),
        .mem_req_ready (mem_req_ready),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_sel       (ahb_sel),
        .ahb_addr      (ahb_addr),
        .ahb_trans     (ahb_trans),
        .ahb_write     (ahb_write),
        .ahb_size      (ahb_size),
        .ahb_burst     (ahb_burst),
        .ahb_prot      (ahb_prot),
        .ahb_ready     (ahb_ready),
        .ahb_wdata     (ahb_wdata),
        .ahb_rdata     (ahb_rdata),
        .ahb_readyout  (ahb_readyout),
        .ahb_resp      (ahb_resp),
        .irq           (irq),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .test_mode     (test_mode)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // hclk starts a quarter period late, so no edge of the two clocks meets.
    initial begin
        hclk = 1'b0;
        #0.25;
        forever #1.0 hclk = ~hclk;
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Control inputs hold known idle values. Data inputs stay unknown.
    initial begin
        rst_n         = 1'b0;
        hresetn       = 1'b0;
        mem_rd_valid  = 1'b0;
        mem_rd_data   = {256{1'bx}};
        mem_rd_tag    = {8{1'bx}};
        mem_wr_ready  = 1'b1;
        mem_req_ready = 1'b1;
        ahb_sel       = 1'b0;
        ahb_addr      = 32'h0;
        ahb_trans     = 2'b00;
        ahb_write     = 1'b0;
        ahb_size      = 3'b010;
        ahb_burst     = 3'b000;
        ahb_prot      = 4'b0011;
        ahb_ready     = 1'b1;
        ahb_wdata     = {32{1'bx}};
        scan_in       = {20{1'bx}};
        scan_en       = 1'b0;
        test_mode     = 1'b0;
    end

    // Each reset is released on a falling edge of its clock after its
    // minimum number of rising edges.
    reg core_released;
    reg fabric_released;

    initial begin
        core_released = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n         = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        fabric_released = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn         = 1'b1;
        fabric_released = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer core_unknown;
    integer fabric_unknown;
    integer core_samples;
    integer fabric_samples;

    initial begin
        core_unknown   = 0;
        fabric_unknown = 0;
        core_samples   = 0;
        fabric_samples = 0;
    end

    // Outputs are sampled on each falling edge of their clock.
    task report_unknown;
        input [8*16-1:0] name;
        input            value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                $display("unknown %0s = %b at %0t ps", name, value, $time);
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_released) begin
            core_samples = core_samples + 1;
            if ((^{mem_rd_ready, mem_wr_valid, mem_req_valid}) === 1'bx) begin
                core_unknown = core_unknown + 1;
                report_unknown("mem_rd_ready", mem_rd_ready);
                report_unknown("mem_wr_valid", mem_wr_valid);
                report_unknown("mem_req_valid", mem_req_valid);
            end
        end
    end

    always @(negedge hclk) begin
        if (fabric_released) begin
            fabric_samples = fabric_samples + 1;
            if ((^{ahb_readyout, ahb_resp, irq}) === 1'bx) begin
                fabric_unknown = fabric_unknown + 1;
                report_unknown("ahb_readyout", ahb_readyout);
                report_unknown("ahb_resp", ahb_resp);
                report_unknown("irq", irq);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    initial begin
        wait (core_released && fabric_released);
        repeat (CHECK_CYCLES) @(posedge clk);
        $display("%s  unknown clk outputs after rst_n        %14d  0 of %0d samples",
                 core_unknown == 0 ? "pass" : "FAIL", core_unknown, core_samples);
        $display("%s  unknown hclk outputs after hresetn     %14d  0 of %0d samples",
                 fabric_unknown == 0 ? "pass" : "FAIL", fabric_unknown, fabric_samples);
        $display("CHECK COMPLETE");
        $finish;
    end

endmodule
