// -----------------------------------------------------------------------------
// spgemm_tb.sv
// Self-checking top-level testbench of the engine
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module spgemm_tb;

    import spgemm_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [31:0] ID         = 32'h00;
    localparam logic [31:0] CTRL       = 32'h04;
    localparam logic [31:0] STATUS     = 32'h08;
    localparam logic [31:0] IRQ_STATUS = 32'h0C;
    localparam logic [31:0] IRQ_ENABLE = 32'h10;
    localparam logic [31:0] B_ADDR     = 32'h20;
    localparam logic [31:0] B_COUNT    = 32'h24;
    localparam logic [31:0] PTR_ADDR   = 32'h28;
    localparam logic [31:0] ROW_COUNT  = 32'h2C;
    localparam logic [31:0] A_ADDR     = 32'h30;
    localparam logic [31:0] A_COUNT    = 32'h34;
    localparam logic [31:0] ROW_BASE   = 32'h38;
    localparam logic [31:0] COL_BASE   = 32'h3C;
    localparam logic [31:0] C_ADDR     = 32'h40;
    localparam logic [31:0] C_COUNT    = 32'h50;
    localparam logic [31:0] C_BEATS    = 32'h54;
    localparam logic [31:0] DROP_B     = 32'h58;
    localparam logic [31:0] DROP_A     = 32'h5C;
    localparam logic [31:0] STALE_TAGS = 32'h60;
    localparam logic [31:0] TILES      = 32'h64;

    localparam logic [31:0] ID_VALUE   = 32'h5350_4731;

    localparam logic [1:0]  IDLE       = 2'b00;
    localparam logic [1:0]  BUSY       = 2'b01;
    localparam logic [1:0]  NONSEQ     = 2'b10;
    localparam logic [1:0]  SEQ        = 2'b11;

    localparam int          EXPECT_MAX = 140000;
    localparam real         RATE_GOAL  = 1.3;

    // -------------------------------------------------------------------------
    // Clocks, resets and pins
    // -------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic hresetn = 1'b0;

    real clk_period  = 1.0;
    real hclk_period = 2.004;
    real hclk_start  = 0.0;

    logic        ahb_sel   = 1'b0;
    logic [31:0] ahb_addr  = 32'd0;
    logic [1:0]  ahb_trans = IDLE;
    logic        ahb_write = 1'b0;
    logic [2:0]  ahb_size  = 3'd2;
    logic [31:0] ahb_wdata = 32'd0;
    logic [2:0]  ahb_burst = 3'b000;
    wire  [31:0] ahb_rdata;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire         ahb_ready;
    wire         irq;

    wire         mem_rd_valid;
    wire [255:0] mem_rd_data;
    wire [7:0]   mem_rd_tag;
    wire         mem_rd_ready;
    wire         mem_wr_valid;
    wire [255:0] mem_wr_data;
    wire         mem_wr_ready;
    wire         mem_req_valid;
    wire         mem_req_write;
    wire [27:0]  mem_req_addr;
    wire [3:0]   mem_req_len;
    wire [7:0]   mem_req_tag;
    wire         mem_req_ready;
    wire [19:0]  scan_out;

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
        .ahb_prot      (4'b0011),
        .ahb_ready     (ahb_ready),
        .ahb_wdata     (ahb_wdata),
        .ahb_rdata     (ahb_rdata),
        .ahb_readyout  (ahb_readyout),
        .ahb_resp      (ahb_resp),
        .irq           (irq),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .scan_en       (1'b0),
        .test_mode     (1'b0)
    );

    spgemm_tb_memory u_memory (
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
        .mem_req_ready (mem_req_ready)
    );

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------

    // HREADY follows this slave's HREADYOUT only during its own data phase
    // and is high otherwise. The interconnect is reset by the hresetn pin.
    logic slave_phase = 1'b0;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            slave_phase <= 1'b0;
        end else if (ahb_ready) begin
            slave_phase <= ahb_sel;
        end
    end

    assign ahb_ready = !slave_phase || ahb_readyout;

    // -------------------------------------------------------------------------
    // AHB response monitor
    // -------------------------------------------------------------------------

    // Slave outputs are sampled at the falling edge, where they hold the
    // value that the next rising edge takes. The master drives its inputs a
    // little after the rising edge, which keeps the bench free of races with
    // the design on either simulator.
    localparam real DRIVE_DELAY = 0.1;

    logic        sampled_readyout  = 1'b1;
    logic        sampled_ready     = 1'b1;
    logic        sampled_waiting   = 1'b0;
    logic        sampled_resp      = 1'b0;
    logic [31:0] sampled_rdata     = 32'd0;
    logic        previous_resp     = 1'b0;
    logic        previous_readyout = 1'b1;
    bit          monitor_armed     = 1'b0;

    always @(negedge hclk) begin
        sampled_readyout = ahb_readyout;
        sampled_ready    = ahb_ready;
        sampled_waiting  = slave_phase && !ahb_readyout;
        sampled_resp     = ahb_resp;
        sampled_rdata    = ahb_rdata;
        if (hresetn) begin
            if (monitor_armed) begin
                if (previous_resp && !previous_readyout && !(ahb_resp && ahb_readyout)) begin
                    fail($sformatf("AHB ERROR response not completed in its second cycle (resp %0b readyout %0b)",
                                   ahb_resp, ahb_readyout));
                end
                if (ahb_resp && ahb_readyout && !(previous_resp && !previous_readyout)) begin
                    fail("AHB ERROR response ended without its first cycle");
                end
            end
            monitor_armed = 1'b1;
        end else begin
            monitor_armed = 1'b0;
        end
        previous_resp     = ahb_resp;
        previous_readyout = ahb_readyout;
    end

    // HREADYOUT high and HRESP OKAY in reset. A data phase under way at the
    // fall may go on through the two hold stages of the synchronizer, so the
    // watch starts at the second rising edge after the fall and ends at the
    // rise. An edge at the very time of the fall is not counted. The power-up
    // reset is left out, since a pin held low from time zero gives the
    // synchronizer no falling edge in simulation.
    int      watch_idle    = 0;
    int      watch_waiting = 0;
    int      watch_faults  = 0;
    bit      watch_open    = 1'b0;
    bit      watch_in_wait = 1'b0;
    realtime watch_fall;
    realtime watch_first;
    string   watch_seen;
    string   watch_state;

    initial begin
        int edges;
        wait (hresetn == 1'b1);
        forever begin
            wait (hresetn == 1'b0);
            watch_fall    = $realtime;
            watch_in_wait = sampled_waiting;
            watch_state   = "while idle";
            if (watch_in_wait) begin
                watch_state = "in a wait state";
            end
            edges = 0;
            while (edges < 2) begin
                @(posedge hclk);
                if ($realtime > watch_fall) begin
                    edges++;
                end
            end
            #(DRIVE_DELAY / 10.0);
            if (hresetn == 1'b0) begin
                if (watch_in_wait) begin
                    watch_waiting++;
                end else begin
                    watch_idle++;
                end
                watch_faults = 0;
                watch_open   = 1'b1;
                wait (hresetn == 1'b1);
                watch_open   = 1'b0;
                if (watch_faults != 0) begin
                    fail($sformatf("%s in hresetn from %0.3f ns after the fall (%s), until the release %0.3f ns after it",
                                   watch_seen, watch_first - watch_fall, watch_state, $realtime - watch_fall));
                end
            end else begin
                wait (hresetn == 1'b1);
            end
        end
    end

    always @(watch_open or ahb_readyout or ahb_resp) begin
        if (watch_open && (!ahb_readyout || ahb_resp)) begin
            if (watch_faults == 0) begin
                watch_first = $realtime;
                watch_seen  = $sformatf("HREADYOUT %0b HRESP %0b", ahb_readyout, ahb_resp);
            end
            watch_faults++;
        end
    end

    // -------------------------------------------------------------------------
    // AHB master
    // -------------------------------------------------------------------------

    localparam int SEQUENCE_MAX = 8;

    logic        sequence_select  [SEQUENCE_MAX];
    logic [31:0] sequence_address [SEQUENCE_MAX];
    logic [1:0]  sequence_trans   [SEQUENCE_MAX];
    logic        sequence_write   [SEQUENCE_MAX];
    logic [2:0]  sequence_size    [SEQUENCE_MAX];
    logic [31:0] sequence_wdata   [SEQUENCE_MAX];
    logic [31:0] sequence_rdata   [SEQUENCE_MAX];
    logic        sequence_error   [SEQUENCE_MAX];
    int          sequence_waits   [SEQUENCE_MAX];
    int          sequence_length;
    bit          sequence_aborted;
    bit          sequence_running = 1'b0;
    bit          trace_ahb        = 1'b0;
    realtime     sequence_start;
    realtime     sequence_end;

    function automatic void ahb_present(input int item);
        if (item < 0) begin
            ahb_sel   = 1'b0;
            ahb_trans = IDLE;
            ahb_write = 1'b0;
        end else begin
            ahb_sel   = sequence_select[item];
            ahb_addr  = sequence_address[item];
            ahb_trans = sequence_trans[item];
            ahb_write = sequence_write[item];
            ahb_size  = sequence_size[item];
        end
    endfunction

    // Runs sequence items as a pipelined AHB-Lite master. Each address phase
    // is held until HREADY is high, and the data phase then follows. A fabric
    // reset ends the sequence at once, as it would reset the master.
    task automatic run_sequence();
        int address_item;
        int data_item;
        int done;
        int edges;
        address_item     = 0;
        data_item        = -1;
        done             = 0;
        edges            = 0;
        sequence_aborted = 1'b0;
        sequence_running = 1'b1;
        for (int i = 0; i < sequence_length; i++) begin
            sequence_waits[i] = 0;
            sequence_error[i] = 1'b0;
            sequence_rdata[i] = 32'd0;
        end

        @(posedge hclk);
        sequence_start = $realtime;
        #(DRIVE_DELAY);
        ahb_present(0);
        while (done < sequence_length) begin
            @(posedge hclk);
            #(DRIVE_DELAY);
            edges++;
            if (!hresetn) begin
                sequence_aborted = 1'b1;
                ahb_present(-1);
                break;
            end
            // a hung slave leaves nothing more to check
            if (edges > 600) begin
                fail($sformatf("AHB access to %02h hangs, readyout %0b", sequence_address[data_item < 0 ? 0 : data_item],
                               sampled_readyout));
                $display("BENCH FAIL %0d checks failed", failures);
                $finish(0);
            end
            if (sampled_ready) begin
                if (data_item >= 0) begin
                    sequence_rdata[data_item] = sampled_rdata;
                    sequence_error[data_item] = sampled_resp;
                    done++;
                end
                data_item = address_item;
                if (data_item >= 0) begin
                    ahb_wdata = sequence_wdata[data_item];
                    address_item = (data_item + 1 < sequence_length) ? data_item + 1 : -1;
                end
                ahb_present(address_item);
            end else if (data_item >= 0) begin
                sequence_waits[data_item]++;
            end
        end
        sequence_end     = $realtime;
        sequence_running = 1'b0;
        if (trace_ahb) begin
            for (int i = 0; i < sequence_length; i++) begin
                note($sformatf("AHB %s %02h %08h %s, %0d waits, from %t%s", sequence_write[i] ? "write" : "read ",
                               sequence_address[i][7:0], sequence_write[i] ? sequence_wdata[i] : sequence_rdata[i],
                               sequence_error[i] ? "ERROR" : "OKAY ", sequence_waits[i], sequence_start,
                               sequence_aborted ? ", cut by hresetn" : ""));
            end
        end

        // idle and busy transfers take no wait state
        if (!sequence_aborted) begin
            for (int i = 0; i < sequence_length; i++) begin
                if ((sequence_trans[i] == IDLE || sequence_trans[i] == BUSY)
                    && (sequence_waits[i] != 0 || sequence_error[i])) begin
                    fail($sformatf("AHB %s transfer got %0d wait states, response %0b",
                                   sequence_trans[i] == IDLE ? "IDLE" : "BUSY", sequence_waits[i], sequence_error[i]));
                end
            end
        end
    endtask

    // One process runs every sequence, so that callers stay small when the
    // simulator inlines them.
    bit sequence_request = 1'b0;

    initial begin
        forever begin
            wait (sequence_request);
            run_sequence();
            sequence_request = 1'b0;
        end
    end

    task automatic ahb_sequence();
        sequence_request = 1'b1;
        wait (!sequence_request);
    endtask

    function automatic void sequence_item(input int item, input logic [1:0] trans, input bit write,
                                          input logic [31:0] address, input logic [2:0] size,
                                          input logic [31:0] wdata);
        sequence_select[item]  = 1'b1;
        sequence_trans[item]   = trans;
        sequence_write[item]   = write;
        sequence_address[item] = address;
        sequence_size[item]    = size;
        sequence_wdata[item]   = wdata;
    endfunction

    task automatic ahb_access(input bit write, input logic [31:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        sequence_length = 1;
        sequence_item(0, NONSEQ, write, address, size, wdata);
        ahb_sequence();
        rdata = sequence_rdata[0];
        error = sequence_error[0];
    endtask

    task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
        bit error;
        ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
        if (error) begin
            fail($sformatf("read of register %02h ended with ERROR", address));
        end
    endtask

    task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        ahb_access(1'b1, address, 3'd2, data, unused, error);
        if (error) begin
            fail($sformatf("write of %08h to register %02h ended with ERROR", data, address));
        end
    endtask

    task automatic reg_check(input logic [31:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    task automatic access_error(input bit write, input logic [31:0] address, input logic [2:0] size,
                                input logic [31:0] data, input string what);
        logic [31:0] unused;
        bit error;
        ahb_access(write, address, size, data, unused, error);
        if (!error) begin
            fail($sformatf("%s: %s of %02h size %0d ended with OKAY, expected ERROR",
                           what, write ? "write" : "read", address, size));
        end
    endtask

    // -------------------------------------------------------------------------
    // Clock and reset helpers
    // -------------------------------------------------------------------------

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    // Random point inside a clock period, never on an edge
    function automatic real clk_fraction();
        return clk_period * real'(random_range(50, 950)) / 1000.0;
    endfunction

    // Holds rst_n low for exactly the given number of clk periods, starting
    // at a random point of the period.
    task automatic core_reset_pulse(input int cycles);
        #(clk_fraction());
        if (trace_ahb) begin
            note($sformatf("rst_n low for %0d cycles", cycles));
        end
        rst_n = 1'b0;
        u_memory.close_job();
        #(clk_period * cycles);
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset_pulse(input int cycles);
        #(clk_fraction());
        if (trace_ahb) begin
            note($sformatf("hresetn low for %0d cycles", cycles));
        end
        hresetn = 1'b0;
        ahb_sel   = 1'b0;
        ahb_trans = IDLE;
        #(hclk_period * cycles);
        hresetn = 1'b1;
    endtask

    task automatic both_reset_pulse(input real fabric_delay);
        #(clk_fraction());
        if (trace_ahb) begin
            note($sformatf("rst_n low for 16 cycles, hresetn low %0.3f ns later for 4 hclk cycles", fabric_delay));
        end
        fork
            begin
                rst_n = 1'b0;
                u_memory.close_job();
                #(clk_period * 16);
                rst_n = 1'b1;
            end
            begin
                #(fabric_delay);
                hresetn = 1'b0;
                ahb_sel   = 1'b0;
                ahb_trans = IDLE;
                #(hclk_period * 4);
                hresetn = 1'b1;
            end
        join
    endtask

    // After rst_n rises, core registers answer ERROR for up to 12 clk cycles
    // plus two hclk cycles. One more hclk cycle is allowed for the start of
    // the address phase.
    task automatic wait_core_ready(input realtime released, input string what);
        logic [31:0] data;
        bit error;
        realtime limit;
        limit = released + 12.0 * clk_period + 3.0 * hclk_period;
        for (int tries = 0; tries < 40; tries++) begin
            ahb_access(1'b0, STATUS, 3'd2, 32'd0, data, error);
            if (!error) begin
                return;
            end
            if (sequence_start >= limit) begin
                fail($sformatf("%s: core register still ERROR %0t after rst_n release", what, sequence_start - released));
                return;
            end
        end
        fail($sformatf("%s: core never left reset", what));
    endtask

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    logic [31:0] case_regs   [0:11];
    logic [31:0] case_counts [0:6];
    logic [63:0] case_expect [0:EXPECT_MAX];
    bit          case_found  [0:EXPECT_MAX];
    string       case_name;
    int          case_entries;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic do_load_case(input string name, output bit loaded);
        string base;
        base = {"tests/cases/", name};
        loaded = 1'b0;
        if (!file_exists({base, ".regs.hex"}) || !file_exists({base, ".mem.hex"})
            || !file_exists({base, ".expect.hex"}) || !file_exists({base, ".counts.hex"})) begin
            fail($sformatf("case %s: files missing under tests/cases", name));
            return;
        end
        $readmemh({base, ".regs.hex"}, case_regs);
        $readmemh({base, ".counts.hex"}, case_counts);
        $readmemh({base, ".expect.hex"}, case_expect);
        case_entries = int'(case_expect[0]);
        if (case_entries > EXPECT_MAX || case_entries != int'(case_counts[0])) begin
            fail($sformatf("case %s: %0d expected entries against C_COUNT %0d", name, case_entries, case_counts[0]));
            return;
        end
        u_memory.load_image({base, ".mem.hex"});
        case_name = name;
        loaded = 1'b1;
    endtask

    // Binary search on bits 63:32, which are unique within a case
    function automatic int find_entry(input logic [31:0] upper);
        int low;
        int high;
        int middle;
        low  = 1;
        high = case_entries;
        while (low <= high) begin
            middle = (low + high) / 2;
            if (case_expect[middle][63:32] == upper) begin
                return middle;
            end
            if (case_expect[middle][63:32] < upper) begin
                low = middle + 1;
            end else begin
                high = middle - 1;
            end
        end
        return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Memory timing profiles
    // -------------------------------------------------------------------------

    int ordered_latency = 30;

    function automatic void memory_profile(input string profile);
        u_memory.in_order = (profile == "ordered");
        case (profile)
            "ideal": begin
                u_memory.request_capacity = 16;
                u_memory.write_capacity   = 16;
                u_memory.request_drain    = 100;
                u_memory.write_drain      = 100;
                u_memory.request_pattern  = 0;
                u_memory.write_pattern    = 0;
                u_memory.latency_low      = 20;
                u_memory.latency_high     = 120;
                u_memory.interleave       = 1'b1;
                u_memory.beat_gap         = 0;
            end
            "gaps": begin
                u_memory.request_capacity = 16;
                u_memory.write_capacity   = 16;
                u_memory.request_drain    = 100;
                u_memory.write_drain      = 100;
                u_memory.request_pattern  = 0;
                u_memory.write_pattern    = 0;
                u_memory.latency_low      = 20;
                u_memory.latency_high     = 120;
                u_memory.interleave       = 1'b1;
                u_memory.beat_gap         = 64;
            end
            "stream": begin
                u_memory.request_capacity = 16;
                u_memory.write_capacity   = 16;
                u_memory.request_drain    = 100;
                u_memory.write_drain      = 100;
                u_memory.request_pattern  = 0;
                u_memory.write_pattern    = 0;
                u_memory.latency_low      = 20;
                u_memory.latency_high     = 20;
                u_memory.interleave       = 1'b0;
                u_memory.beat_gap         = 0;
            end
            "ordered": begin
                u_memory.request_capacity = 16;
                u_memory.write_capacity   = 16;
                u_memory.request_drain    = 100;
                u_memory.write_drain      = 100;
                u_memory.request_pattern  = 0;
                u_memory.write_pattern    = 0;
                u_memory.latency_low      = ordered_latency;
                u_memory.latency_high     = ordered_latency;
                u_memory.interleave       = 1'b0;
                u_memory.beat_gap         = 0;
            end
            "tight": begin
                u_memory.request_capacity = 4;
                u_memory.write_capacity   = 4;
                u_memory.request_drain    = random_range(30, 100);
                u_memory.write_drain      = random_range(30, 100);
                u_memory.request_pattern  = random_range(1, 4);
                u_memory.write_pattern    = random_range(1, 4);
                u_memory.latency_low      = 20;
                u_memory.latency_high     = 120;
                u_memory.interleave       = 1'b1;
                u_memory.beat_gap         = 0;
            end
            default: begin
                u_memory.request_capacity = random_range(0, 1) ? 4 : random_range(5, 24);
                u_memory.write_capacity   = random_range(0, 1) ? 4 : random_range(5, 24);
                u_memory.request_drain    = random_range(20, 100);
                u_memory.write_drain      = random_range(20, 100);
                u_memory.request_pattern  = random_range(0, 4);
                u_memory.write_pattern    = random_range(0, 4);
                u_memory.latency_low      = 20;
                u_memory.latency_high     = random_range(20, 120);
                u_memory.interleave       = random_range(0, 3) != 0;
                u_memory.beat_gap         = 0;
            end
        endcase
        note($sformatf("memory %s: capacity %0d/%0d drain %0d/%0d pattern %0d/%0d latency %0d-%0d interleave %0b gap %0d in order %0b",
                       profile, u_memory.request_capacity, u_memory.write_capacity, u_memory.request_drain,
                       u_memory.write_drain, u_memory.request_pattern, u_memory.write_pattern,
                       u_memory.latency_low, u_memory.latency_high, u_memory.interleave, u_memory.beat_gap,
                       u_memory.in_order));
    endfunction

    // -------------------------------------------------------------------------
    // Job
    // -------------------------------------------------------------------------

    longint tile_first   [0:127];
    longint start_cycle;
    longint done_cycle;
    real    rate_window;
    real    rate_whole;
    real    rate_early;
    int     stale_expected = 0;

    task automatic program_job();
        logic [31:0] masks [0:8];
        logic [31:0] offsets [0:8];
        offsets = '{B_ADDR, B_COUNT, PTR_ADDR, ROW_COUNT, A_ADDR, A_COUNT, ROW_BASE, COL_BASE, C_ADDR};
        masks   = '{32'h0FFF_FFFF, 32'h0000_07FF, 32'h0FFF_FFFF, 32'h0000_01FF, 32'h0FFF_FFFF,
                    32'h00FF_FFFF, 32'h000F_FFFF, 32'hFFFF_FFFF, 32'h0FFF_FFFF};
        for (int i = 0; i < 9; i++) begin
            reg_write(offsets[i], case_regs[i]);
        end
        for (int i = 0; i < 9; i++) begin
            reg_check(offsets[i], case_regs[i] & masks[i], "job register");
        end
    endtask

    // Starts the loaded case with the given interrupt enables
    task automatic do_job_start(input logic [31:0] enable);
        logic [31:0] status;
        u_memory.open_job(case_regs[0], case_regs[1], case_regs[2], case_regs[3], case_regs[4],
                          case_regs[5], case_regs[8], case_regs[10]);
        program_job();
        reg_write(IRQ_STATUS, 32'h3);
        reg_write(IRQ_ENABLE, enable);
        reg_check(IRQ_STATUS, 32'h0, "before start");
        start_cycle = u_memory.cycle;
        reg_write(CTRL, 32'h1);
        reg_read(STATUS, status);
        if (status != 32'h1 && status != 32'h2) begin
            fail($sformatf("job %s: STATUS %08h after START", case_name, status));
        end

        // job registers and CTRL are locked while busy
        if (status == 32'h1 && case_counts[5] >= 1024) begin
            access_error(1'b1, B_ADDR, 3'd2, ~case_regs[0], "write while busy");
            access_error(1'b1, CTRL, 3'd2, 32'h1, "START while busy");
            access_error(1'b1, ROW_COUNT, 3'd2, 32'h5, "write while busy");
            reg_check(B_ADDR, case_regs[0] & 32'h0FFF_FFFF, "after refused write");
            reg_check(ROW_COUNT, case_regs[3] & 32'h1FF, "after refused write");
        end
    endtask

    task automatic do_job_wait(input bit use_irq);
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] previous_count;
        longint deadline;
        deadline = u_memory.cycle + 20000 + 4 * longint'(case_counts[5]);
        previous_count = 0;
        if (use_irq) begin
            while (!irq && u_memory.cycle < deadline) begin
                @(posedge hclk);
            end
            if (!irq) begin
                reg_read(STATUS, status);
                reg_read(IRQ_ENABLE, count);
                fail($sformatf("job %s: no interrupt within %0d cycles, STATUS %08h IRQ_ENABLE %08h",
                               case_name, deadline - start_cycle, status, count));
                u_memory.report();
                $display("BENCH FAIL %0d checks failed", failures);
                $finish(0);
            end
        end else begin
            status = 0;
            while (status != 32'h2 && u_memory.cycle < deadline) begin
                reg_read(STATUS, status);
                if (status != 32'h1 && status != 32'h2) begin
                    fail($sformatf("job %s: STATUS %08h while running", case_name, status));
                end
                reg_read(C_COUNT, count);
                if (count < previous_count || count > case_counts[0]) begin
                    fail($sformatf("job %s: C_COUNT %0d during the job after %0d, final %0d",
                                   case_name, count, previous_count, case_counts[0]));
                end
                previous_count = count;
                hclk_cycles(random_range(0, 40));
            end
            if (status != 32'h2) begin
                fail($sformatf("job %s: not done within %0d cycles", case_name, deadline - start_cycle));
                u_memory.report();
                $display("BENCH FAIL %0d checks failed", failures);
                $finish(0);
            end
        end
        done_cycle = u_memory.cycle;
    endtask

    task automatic check_irq(input bit expected, input string what);
        hclk_cycles(3);
        if (irq !== expected) begin
            fail($sformatf("job %s: %s, irq %0b, expected %0b", case_name, what, irq, expected));
        end
    endtask

    task automatic do_job_finish();
        logic [31:0] offsets [0:5];
        logic [31:0] expected [0:5];
        logic [31:0] error_bit;
        int beats_at_done;
        beats_at_done = u_memory.log_data.size();
        reg_check(STATUS, 32'h2, {"job ", case_name, " end"});
        if (beats_at_done != int'(case_counts[1])) begin
            fail($sformatf("job %s: DONE seen with %0d of %0d C beats written", case_name, beats_at_done, case_counts[1]));
        end
        if (u_memory.outstanding_reads() != 0) begin
            fail($sformatf("job %s: done with %0d read requests unanswered", case_name, u_memory.outstanding_reads()));
        end

        // counters
        offsets  = '{C_COUNT, C_BEATS, DROP_B, DROP_A, TILES, STALE_TAGS};
        expected = '{case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[4], stale_expected};
        for (int i = 0; i < 6; i++) begin
            reg_check(offsets[i], expected[i], {"job ", case_name, " counter"});
        end

        // interrupt status and level
        error_bit = (case_counts[2] != 0 || case_counts[3] != 0) ? 32'h2 : 32'h0;
        reg_check(IRQ_STATUS, 32'h1 | error_bit, {"job ", case_name, " IRQ_STATUS"});
        reg_write(IRQ_ENABLE, 32'h1);
        check_irq(1'b1, "irq with DONE enabled only");
        reg_write(IRQ_ENABLE, 32'h0);
        check_irq(1'b0, "irq with nothing enabled");
        reg_write(IRQ_ENABLE, 32'h2);
        check_irq(error_bit != 0, "irq with ERROR enabled only");
        reg_write(IRQ_ENABLE, 32'h3);
        check_irq(1'b1, "irq with both enabled");
        reg_write(IRQ_STATUS, 32'h1);
        reg_check(IRQ_STATUS, error_bit, "after clearing DONE");
        check_irq(error_bit != 0, "irq after clearing DONE");
        reg_write(IRQ_STATUS, 32'h2);
        reg_check(IRQ_STATUS, 32'h0, "after clearing ERROR");
        check_irq(1'b0, "irq after clearing both");

        clk_cycles(20);
        if (u_memory.log_data.size() != beats_at_done) begin
            fail($sformatf("job %s: %0d C beats written after DONE", case_name, u_memory.log_data.size() - beats_at_done));
        end
        u_memory.close_job();
        check_results();
        if (u_memory.unread_beats() != 0) begin
            fail($sformatf("job %s: %0d beats of the job's inputs never read", case_name, u_memory.unread_beats()));
        end
    endtask

    // Compares every written C entry with the case, bit for bit, and measures
    // the tile rates from the first C beat of each tile.
    task automatic check_results();
        int beats;
        int index;
        int missing;
        int bad;
        logic [63:0] item;
        logic [6:0] tile;
        beats = u_memory.log_data.size();
        bad = 0;
        for (int i = 0; i <= case_entries; i++) begin
            case_found[i] = 1'b0;
        end
        for (int t = 0; t < 128; t++) begin
            tile_first[t] = -1;
        end

        for (int b = 0; b < beats; b++) begin
            if (u_memory.log_address[b] != int'(case_regs[8]) + b) begin
                if (bad < 10) begin
                    fail($sformatf("job %s: C beat %0d written at %0h", case_name, b, u_memory.log_address[b]));
                end
                bad++;
            end
            for (int j = 0; j < 4; j++) begin
                item = u_memory.log_data[b][64 * j +: 64];
                if (!item[63]) begin
                    if (item != 64'd0 || b != beats - 1) begin
                        if (bad < 10) begin
                            fail($sformatf("job %s: padding item %016h in beat %0d of %0d, item %0d",
                                           case_name, item, b, beats, j));
                        end
                        bad++;
                    end
                    continue;
                end
                tile = item[62:56];
                if (tile_first[tile] < 0) begin
                    tile_first[tile] = u_memory.log_cycle[b];
                end
                index = find_entry(item[63:32]);
                if (index == 0) begin
                    if (bad < 10) begin
                        fail($sformatf("job %s: beat %0d item %0d entry %016h (tile %0d row %0d column %0d) not expected",
                                       case_name, b, j, item, tile, item[55:44], item[43:32]));
                    end
                    bad++;
                end else if (case_found[index]) begin
                    if (bad < 10) begin
                        fail($sformatf("job %s: beat %0d item %0d entry %016h written twice", case_name, b, j, item));
                    end
                    bad++;
                end else begin
                    case_found[index] = 1'b1;
                    if (item[31:0] != case_expect[index][31:0]) begin
                        if (bad < 10) begin
                            fail($sformatf("job %s: tile %0d row %0d column %0d value %08h, expected %08h",
                                           case_name, tile, item[55:44], item[43:32], item[31:0],
                                           case_expect[index][31:0]));
                        end
                        bad++;
                    end
                end
            end
        end

        missing = 0;
        for (int i = 1; i <= case_entries; i++) begin
            if (!case_found[i]) begin
                if (missing < 5) begin
                    fail($sformatf("job %s: entry %016h never written", case_name, case_expect[i]));
                end
                missing++;
            end
        end
        if (missing != 0 || bad != 0) begin
            fail($sformatf("job %s: %0d entries missing, %0d wrong items", case_name, missing, bad));
        end
        measure_rates();
        note($sformatf("job %s: %0d entries in %0d beats checked, %0d cycles, %0.3f products per cycle",
                       case_name, case_entries, beats, done_cycle - start_cycle, rate_whole));
    endtask

    // The slices are inside the engine, so tile events are taken from the
    // first C beat of each tile. That beat follows the tile's close by its
    // sort time, which is nearly the same for every full tile, so intervals
    // between first beats stand for intervals between tile closes. The
    // window runs from tile 3, the first tile after every slice has closed
    // one, to the last tile, and counts the products of tiles 4 to last.
    function automatic void measure_rates();
        int tiles;
        longint products;
        longint whole_cycles;
        longint last_tile_products;
        tiles    = int'(case_counts[4]);
        products = longint'(case_counts[5]);
        whole_cycles = u_memory.last_write_cycle - u_memory.first_request_cycle + 1;
        rate_whole  = (whole_cycles > 0) ? real'(products) / real'(whole_cycles) : 0.0;
        rate_window = 0.0;
        rate_early  = 0.0;
        last_tile_products = products - 1024 * longint'(tiles - 1);
        if (tiles >= 6 && tiles <= 128 && tile_first[3] >= 0 && tile_first[tiles - 1] > tile_first[3]) begin
            rate_window = real'(1024 * longint'(tiles - 5) + last_tile_products)
                          / real'(tile_first[tiles - 1] - tile_first[3]);
        end
        if (tiles >= 5 && tile_first[0] >= 0 && tile_first[3] > tile_first[0]) begin
            rate_early = real'(3 * 1024) / real'(tile_first[3] - tile_first[0]);
        end
    endfunction

    task automatic run_job(input string name, input bit use_irq);
        bit loaded;
        load_case(name, loaded);
        if (!loaded) begin
            return;
        end
        job_start(use_irq ? 32'h1 : 32'h0);
        job_wait(use_irq);
        job_finish();
    endtask

    // -------------------------------------------------------------------------
    // Jobs built by the bench
    // -------------------------------------------------------------------------

    // Values are small integers, so every product and every sum is exact in
    // FP32 and the result does not depend on the order of summation.

    localparam int BUILD_RANDOM   = 0;
    localparam int BUILD_SHORT    = 1;
    localparam int BUILD_LONG     = 2;
    localparam int BUILD_EQUAL    = 3;
    localparam int BUILD_BUCKET   = 4;
    localparam int BUILD_CONFLICT = 5;
    localparam int BUILD_PANEL    = 6;
    localparam int BUILD_WINDOW   = 7;
    localparam int BUILD_FULL     = 8;

    int          build_pointer [0:512];
    logic [31:0] build_column  [0:1023];
    int          build_value   [0:1023];
    int          build_rows;
    int          build_entries;
    logic [19:0] build_a_row   [$];
    int          build_a_k     [$];
    int          build_a_value [$];
    int          build_count;

    function automatic logic [31:0] fp32_of(input int value);
        int magnitude;
        int msb;
        logic [31:0] code;
        if (value == 0) begin
            return 32'h0000_0000;
        end
        magnitude = (value < 0) ? -value : value;
        msb = 0;
        for (int i = 0; i < 31; i++) begin
            if (((magnitude >> i) & 1) != 0) begin
                msb = i;
            end
        end
        code[31]    = (value < 0);
        code[30:23] = 8'(127 + msb);
        code[22:0]  = 23'((magnitude << (23 - msb)) & 32'h007F_FFFF);
        return code;
    endfunction

    function automatic int small_value(input bit negative);
        int value;
        value = random_range(1, 8);
        if (negative && random_percent(30)) begin
            value = -value;
        end
        return value;
    endfunction

    function automatic int bank_of(input int position);
        int total;
        total = 0;
        for (int i = 0; i < 5; i++) begin
            total += (position >> (2 * i)) & 3;
        end
        return total & 3;
    endfunction

    // Column offsets of 1,024 records, in formation order, whose first two
    // digits send both writes of each pass cycle into one bank
    function automatic void conflict_columns(output int column [0:1023]);
        int digit_value [0:1][0:1023];
        int order       [0:1023];
        int sorted      [0:1023];
        int remaining   [0:63];
        int pointer     [0:63];
        int choices     [$];
        int first;
        int second;
        int bucket;
        int destination;
        int fill;
        for (int i = 0; i < 1024; i++) begin
            order[i] = i;
        end
        for (int digit = 0; digit < 2; digit++) begin
            for (int b = 0; b < 64; b++) begin
                remaining[b] = 16;
                pointer[b]   = 16 * b;
            end
            for (int c = 0; c < 1024; c += 2) begin
                first  = order[c];
                second = order[c + 1];
                choices.delete();
                for (int b = 0; b < 64; b++) begin
                    if (remaining[b] != 0) begin
                        choices.push_back(b);
                    end
                end
                bucket = choices[random_range(0, choices.size() - 1)];
                destination = pointer[bucket];
                pointer[bucket]++;
                remaining[bucket]--;
                digit_value[digit][first] = bucket;
                choices.delete();
                for (int b = 0; b < 64; b++) begin
                    if (remaining[b] != 0 && bank_of(pointer[b]) == bank_of(destination)) begin
                        choices.push_back(b);
                    end
                end
                if (choices.size() == 0) begin
                    for (int b = 0; b < 64; b++) begin
                        if (remaining[b] != 0) begin
                            choices.push_back(b);
                        end
                    end
                end
                bucket = choices[random_range(0, choices.size() - 1)];
                pointer[bucket]++;
                remaining[bucket]--;
                digit_value[digit][second] = bucket;
            end

            // stable sort on this digit
            fill = 0;
            for (int b = 0; b < 64; b++) begin
                for (int i = 0; i < 1024; i++) begin
                    if (digit_value[digit][order[i]] == b) begin
                        sorted[fill] = order[i];
                        fill++;
                    end
                end
            end
            order = sorted;
        end
        for (int i = 0; i < 1024; i++) begin
            column[i] = digit_value[0][i] | (digit_value[1][i] << 6);
        end
    endfunction

    // Fills the panel and the A stream for a pattern, and then works out the
    // tiles, counts and C entries by the rules of the interface.
    task automatic do_build_job(input int pattern, input int target, input string name);
        logic [31:0] row_base;
        logic [31:0] column_base;
        int          lengths [$];
        int          offset;
        int          products;
        int          k;
        int          fixed_column;
        int          fixed_row;
        int          conflict [0:1023];
        int          b_address;
        int          pointer_address;
        int          a_address;
        int          c_address;
        int          slot;
        int          tile;
        int          drop_a;
        int          drop_b;
        int          entries;
        int          sums [int];
        logic [19:0] row_offset;
        logic [31:0] column_offset;
        logic [63:0] item;

        row_base     = 32'(random32() & 32'h000F_FFFF);
        column_base  = random32();
        fixed_column = random_range(0, 4095);
        fixed_row    = random_range(0, 4095);

        // row lengths
        lengths.delete();
        case (pattern)
            BUILD_SHORT: begin
                repeat (128) lengths.push_back(8);
            end
            BUILD_LONG, BUILD_EQUAL, BUILD_BUCKET: begin
                repeat (16) lengths.push_back(64);
            end
            BUILD_CONFLICT: begin
                repeat (256) lengths.push_back(4);
            end
            BUILD_PANEL: begin
                repeat (511) lengths.push_back(2);
            end
            BUILD_FULL: begin
                repeat (2) lengths.push_back(3);
                repeat (509) lengths.push_back(2);
            end
            default: begin
                entries = 0;
                while (lengths.size() < 511) begin
                    offset = random_range(0, 9);
                    offset = (offset < 4) ? offset : (offset == 4) ? 5 : (offset == 5) ? 8 : (offset == 6) ? 13
                           : (offset == 7) ? 21 : (offset == 8) ? 40 : 90;
                    if (entries + offset > 1024) begin
                        break;
                    end
                    lengths.push_back(offset);
                    entries += offset;
                end
            end
        endcase

        // panel
        if (pattern == BUILD_CONFLICT) begin
            conflict_columns(conflict);
        end
        build_rows = lengths.size();
        build_entries = 0;
        drop_b = 0;
        for (int r = 0; r < build_rows; r++) begin
            build_pointer[r] = build_entries;
            for (int e = 0; e < lengths[r]; e++) begin
                case (pattern)
                    BUILD_EQUAL: offset = fixed_column;
                    BUILD_BUCKET: offset = (r < 8) ? fixed_column : random_range(0, 4095);
                    BUILD_CONFLICT: offset = conflict[build_entries];
                    BUILD_WINDOW: offset = random_percent(12) ? random_range(4096, 8191) - (random_range(0, 1) ? 8192 : 0)
                                                               : random_range(0, 4095);
                    default: offset = random_range(0, 4095);
                endcase
                build_column[build_entries] = column_base + 32'(offset);
                build_value[build_entries]  = small_value(pattern == BUILD_RANDOM || pattern == BUILD_WINDOW);
                if (offset < 0 || offset > 4095) begin
                    drop_b++;
                end
                build_entries++;
            end
        end
        build_pointer[build_rows] = build_entries;

        // A stream
        build_a_row.delete();
        build_a_k.delete();
        build_a_value.delete();
        products = 0;
        while (products < target) begin
            case (pattern)
                BUILD_EQUAL: begin
                    k = random_range(0, build_rows - 1);
                    offset = fixed_row;
                end
                BUILD_BUCKET: begin
                    // each group of 16 elements fills one tile of one kind
                    k = ((build_a_k.size() / 16) % 2 == 0) ? random_range(0, 7) : random_range(8, 15);
                    offset = (k < 8) ? random_range(0, 4095) : fixed_row;
                end
                BUILD_CONFLICT: begin
                    k = build_a_k.size() % 256;
                    offset = random_range(0, 4095);
                end
                BUILD_PANEL: begin
                    k = (build_a_k.size() < build_rows) ? build_a_k.size() : random_range(0, build_rows - 1);
                    offset = random_range(0, 4095);
                end
                BUILD_WINDOW: begin
                    k = random_percent(5) ? random_range(build_rows, build_rows + 20) : random_range(0, build_rows - 1);
                    offset = random_percent(8) ? random_range(4096, 9000) : random_range(0, 4095);
                end
                BUILD_RANDOM: begin
                    k = random_range(0, build_rows - 1);
                    offset = random_percent(30) ? random_range(0, 47) : random_range(0, 4095);
                end
                default: begin
                    k = random_range(0, build_rows - 1);
                    offset = random_range(0, 4095);
                end
            endcase
            build_a_row.push_back(20'(row_base + 32'(offset)));
            build_a_k.push_back(k);
            build_a_value.push_back(small_value(pattern == BUILD_RANDOM || pattern == BUILD_WINDOW));
            if (k < build_rows && offset < 4096) begin
                products += build_pointer[k + 1] - build_pointer[k];
            end
        end
        build_count = build_a_k.size();

        // memory image
        u_memory.fill_junk();
        b_address       = random_range(0, 7);
        pointer_address = b_address + (build_entries + 3) / 4 + random_range(0, 2);
        a_address       = pointer_address + (build_rows + 1 + 7) / 8 + random_range(0, 2);
        c_address       = a_address + (build_count + 3) / 4 + random_range(0, 3);
        for (int i = 0; i < build_entries; i++) begin
            u_memory.store[b_address + i / 4][64 * (i % 4) +: 64] = {fp32_of(build_value[i]), build_column[i]};
        end
        for (int i = 0; i <= build_rows; i++) begin
            u_memory.store[pointer_address + i / 8][32 * (i % 8) +: 32] = 32'(build_pointer[i]);
        end
        for (int i = 0; i < build_count; i++) begin
            item = {build_a_row[i], 3'b000, 9'(build_a_k[i]), fp32_of(build_a_value[i])};
            u_memory.store[a_address + i / 4][64 * (i % 4) +: 64] = item;
        end

        // tiles and C entries
        slot = 0;
        tile = 0;
        drop_a = 0;
        products = 0;
        case_entries = 0;
        sums.delete();
        for (int i = 0; i < build_count; i++) begin
            row_offset = build_a_row[i] - row_base[19:0];
            if (build_a_k[i] >= build_rows || row_offset >= 20'd4096) begin
                drop_a++;
                continue;
            end
            for (int e = build_pointer[build_a_k[i]]; e < build_pointer[build_a_k[i] + 1]; e++) begin
                column_offset = build_column[e] - column_base;
                if (column_offset < 32'd4096) begin
                    offset = (int'(row_offset) << 12) | int'(column_offset);
                    if (!sums.exists(offset)) begin
                        sums[offset] = 0;
                    end
                    sums[offset] += build_a_value[i] * build_value[e];
                end
                slot++;
                products++;
                if (slot == 1024) begin
                    foreach (sums[key]) begin
                        case_entries++;
                        case_expect[case_entries] = {1'b1, 7'(tile), 24'(key), fp32_of(sums[key])};
                    end
                    sums.delete();
                    slot = 0;
                    tile++;
                end
            end
        end

        // last tile, closed by the end of the stream
        if (slot != 0) begin
            foreach (sums[key]) begin
                case_entries++;
                case_expect[case_entries] = {1'b1, 7'(tile), 24'(key), fp32_of(sums[key])};
            end
            tile++;
        end
        case_expect[0] = 64'(case_entries);

        case_regs = '{32'(b_address), 32'(build_entries), 32'(pointer_address), 32'(build_rows),
                      32'(a_address), 32'(build_count), row_base, column_base, 32'(c_address),
                      32'(c_address), 32'((products + 3) / 4 + 1), 32'(products)};
        case_counts = '{32'(case_entries), 32'((case_entries + 3) / 4), 32'(drop_b), 32'(drop_a),
                        32'(tile), 32'(products), 32'(0)};
        case_name = name;
        if (tile > 128) begin
            fail($sformatf("job %s: %0d tiles, more than the bench can tell apart", name, tile));
        end
        note($sformatf("job %s built: %0d rows, %0d entries, %0d elements, %0d products, %0d tiles, %0d C entries",
                       name, build_rows, build_entries, build_count, products, tile, case_entries));
    endtask

    task automatic run_built(input int pattern, input int target, input string name, input bit use_irq);
        build_job(pattern, target, name);
        job_start(use_irq ? 32'h1 : 32'h0);
        job_wait(use_irq);
        job_finish();
    endtask

    // -------------------------------------------------------------------------
    // Job server
    // -------------------------------------------------------------------------

    // Job steps run in one process for the same reason as the AHB sequences
    int          job_command = 0;
    string       job_label;
    int          job_pattern;
    int          job_target;
    logic [31:0] job_enable;
    bit          job_irq;
    bit          job_loaded;

    initial begin
        forever begin
            wait (job_command != 0);
            case (job_command)
                1: do_load_case(job_label, job_loaded);
                2: do_build_job(job_pattern, job_target, job_label);
                3: do_job_start(job_enable);
                4: do_job_wait(job_irq);
                default: do_job_finish();
            endcase
            job_command = 0;
        end
    end

    task automatic job_step(input int command);
        job_command = command;
        wait (job_command == 0);
    endtask

    task automatic load_case(input string name, output bit loaded);
        job_label = name;
        job_step(1);
        loaded = job_loaded;
    endtask

    task automatic build_job(input int pattern, input int target, input string name);
        job_pattern = pattern;
        job_target  = target;
        job_label   = name;
        job_step(2);
    endtask

    task automatic job_start(input logic [31:0] enable);
        job_enable = enable;
        job_step(3);
    endtask

    task automatic job_wait(input bit use_irq);
        job_irq = use_irq;
        job_step(4);
    endtask

    task automatic job_finish();
        job_step(5);
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    // Both resets from time zero, for the given lengths in their own cycles
    task automatic power_up(input int core_cycles, input int fabric_cycles);
        realtime released;
        fork
            begin
                #(clk_period * core_cycles);
                rst_n = 1'b1;
            end
            begin
                #(hclk_start + hclk_period * fabric_cycles);
                hresetn = 1'b1;
            end
        join
        released = $realtime;
        wait_core_ready(released, "power-up");
    endtask

    task automatic check_reset_values(input string what);
        logic [31:0] offsets [0:18];
        offsets = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, B_ADDR, B_COUNT, PTR_ADDR, ROW_COUNT, A_ADDR,
                    A_COUNT, ROW_BASE, COL_BASE, C_ADDR, C_COUNT, C_BEATS, DROP_B, DROP_A, STALE_TAGS, TILES};
        reg_check(ID, ID_VALUE, what);
        for (int i = 0; i < 19; i++) begin
            reg_check(offsets[i], 32'h0, what);
        end
    endtask

    task automatic register_tests();
        logic [31:0] offsets [0:8];
        logic [31:0] masks   [0:8];
        logic [31:0] holes   [0:9];
        logic [31:0] readonly [0:7];

        check_reset_values("reset value");

        // writable bits
        offsets = '{B_ADDR, B_COUNT, PTR_ADDR, ROW_COUNT, A_ADDR, A_COUNT, ROW_BASE, COL_BASE, C_ADDR};
        masks   = '{32'h0FFF_FFFF, 32'h0000_0400, 32'h0FFF_FFFF, 32'h0000_01FF, 32'h0FFF_FFFF,
                    32'h00FF_FFFF, 32'h000F_FFFF, 32'hFFFF_FFFF, 32'h0FFF_FFFF};
        for (int i = 0; i < 9; i++) begin
            if (offsets[i] == B_COUNT || offsets[i] == ROW_COUNT) begin
                reg_write(offsets[i], masks[i]);
            end else begin
                reg_write(offsets[i], 32'hFFFF_FFFF);
            end
            reg_check(offsets[i], masks[i], "writable bits");
        end
        reg_write(B_ADDR, 32'h0555_5555);
        reg_check(B_ADDR, 32'h0555_5555, "pattern");
        reg_write(COL_BASE, 32'hA5A5_5A5A);
        reg_check(COL_BASE, 32'hA5A5_5A5A, "pattern");

        // limits
        access_error(1'b1, B_COUNT, 3'd2, 32'd1025, "B_COUNT above 1024");
        access_error(1'b1, B_COUNT, 3'd2, 32'd2047, "B_COUNT above 1024");
        reg_check(B_COUNT, 32'd1024, "after refused B_COUNT");
        reg_write(B_COUNT, 32'd0);
        reg_check(B_COUNT, 32'd0, "B_COUNT zero");
        access_error(1'b1, ROW_COUNT, 3'd2, 32'd512, "ROW_COUNT above 511");
        access_error(1'b1, ROW_COUNT, 3'd2, 32'd0, "ROW_COUNT zero");
        reg_check(ROW_COUNT, 32'd511, "after refused ROW_COUNT");
        reg_write(ROW_COUNT, 32'd1);
        reg_check(ROW_COUNT, 32'd1, "ROW_COUNT one");

        // size and alignment
        access_error(1'b1, B_ADDR, 3'd0, 32'h0000_0012, "byte write");
        access_error(1'b1, B_ADDR, 3'd1, 32'h0000_1234, "halfword write");
        access_error(1'b1, B_ADDR, 3'd3, 32'h0000_1234, "doubleword write");
        access_error(1'b0, B_ADDR, 3'd1, 32'h0, "halfword read");
        access_error(1'b0, ID, 3'd0, 32'h0, "byte read");
        access_error(1'b1, B_ADDR + 2, 3'd2, 32'h0000_0077, "unaligned write");
        access_error(1'b0, B_ADDR + 1, 3'd2, 32'h0, "unaligned read");
        access_error(1'b1, IRQ_ENABLE + 3, 3'd2, 32'h3, "unaligned write");
        reg_check(B_ADDR, 32'h0555_5555, "after refused writes");
        reg_check(IRQ_ENABLE, 32'h0, "after refused writes");

        // addresses with no register
        holes = '{32'h14, 32'h18, 32'h1C, 32'h44, 32'h48, 32'h4C, 32'h68, 32'h6C, 32'h80, 32'hFC};
        for (int i = 0; i < 10; i++) begin
            access_error(1'b0, holes[i], 3'd2, 32'h0, "no register");
            access_error(1'b1, holes[i], 3'd2, 32'hFFFF_FFFF, "no register");
        end

        // read-only registers ignore writes
        readonly = '{ID, STATUS, C_COUNT, C_BEATS, DROP_B, DROP_A, STALE_TAGS, TILES};
        for (int i = 0; i < 8; i++) begin
            reg_write(readonly[i], 32'hFFFF_FFFF);
            reg_check(readonly[i], (readonly[i] == ID) ? ID_VALUE : 32'h0, "read-only after write");
        end
        reg_check(CTRL, 32'h0, "CTRL");

        // only bits 7:0 of the address are decoded
        reg_write(32'h1234_5620, 32'h0000_0ABC);
        reg_check(B_ADDR, 32'h0000_0ABC, "decode of bits 7:0");
        reg_check(32'hFFFF_FF00, ID_VALUE, "decode of bits 7:0");

        // interrupt registers
        reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
        reg_check(IRQ_ENABLE, 32'h3, "IRQ_ENABLE bits");
        reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
        reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing set");
        check_irq(1'b0, "no event");
        reg_write(IRQ_ENABLE, 32'h0);

        // pipelined transfers, an idle transfer and a burst with a busy beat
        sequence_length = 8;
        sequence_item(0, NONSEQ, 1'b0, ID, 3'd2, 32'h0);
        sequence_item(1, NONSEQ, 1'b1, IRQ_ENABLE, 3'd2, 32'h2);
        sequence_item(2, NONSEQ, 1'b0, IRQ_ENABLE, 3'd2, 32'h0);
        sequence_item(3, IDLE, 1'b0, B_ADDR, 3'd2, 32'h0);
        sequence_item(4, NONSEQ, 1'b0, B_ADDR, 3'd2, 32'h0);
        sequence_item(5, BUSY, 1'b0, B_COUNT, 3'd2, 32'h0);
        sequence_item(6, SEQ, 1'b0, B_COUNT, 3'd2, 32'h0);
        sequence_item(7, SEQ, 1'b1, PTR_ADDR, 3'd2, 32'h0000_4321);
        ahb_burst = 3'b001;
        ahb_sequence();
        ahb_burst = 3'b000;
        if (sequence_rdata[0] != ID_VALUE || sequence_rdata[2] != 32'h2 || sequence_rdata[4] != 32'h0000_0ABC
            || sequence_rdata[6] != 32'h0) begin
            fail($sformatf("pipelined reads %08h %08h %08h %08h", sequence_rdata[0], sequence_rdata[2],
                           sequence_rdata[4], sequence_rdata[6]));
        end
        for (int i = 0; i < 8; i++) begin
            if (sequence_error[i]) begin
                fail($sformatf("pipelined transfer %0d ended with ERROR", i));
            end
        end
        reg_check(PTR_ADDR, 32'h0000_4321, "burst write");

        // a transfer after an ERROR, and one that is not selected
        sequence_length = 3;
        sequence_item(0, NONSEQ, 1'b0, 32'h44, 3'd2, 32'h0);
        sequence_item(1, NONSEQ, 1'b0, ID, 3'd2, 32'h0);
        sequence_item(2, NONSEQ, 1'b1, B_ADDR, 3'd2, 32'h0000_0777);
        sequence_select[2] = 1'b0;
        ahb_sequence();
        if (!sequence_error[0] || sequence_error[1] || sequence_rdata[1] != ID_VALUE) begin
            fail($sformatf("transfer after ERROR: errors %0b %0b data %08h", sequence_error[0], sequence_error[1],
                           sequence_rdata[1]));
        end
        reg_check(B_ADDR, 32'h0000_0ABC, "unselected write");
        reg_write(IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_directed();
        power_up(40, 10);
        register_tests();
        memory_profile("ideal");
        run_job("job_small", 1'b1);
        run_job("job_empty", 1'b0);
        run_job("job_exact", 1'b1);
        run_job("job_fp", 1'b0);
        run_job("job_cancel", 1'b0);
        memory_profile("gaps");
        run_job("job_drops", 1'b0);
        memory_profile("ideal");
        run_built(BUILD_RANDOM, 3000, "built_random", 1'b1);
    endtask

    task automatic test_random();
        string names [0:3];
        if (seed % 2 == 1) begin
            names = '{"job_random_1", "job_split", "job_dense", "job_runs"};
        end else begin
            names = '{"job_random_2", "job_random_3", "job_equal_keys", "job_fp"};
        end
        power_up(20, 6);
        for (int i = 0; i < 4; i++) begin
            memory_profile("random");
            run_job(names[i], random_range(0, 1));
            memory_profile("random");
            run_built(random_range(0, 1) ? BUILD_RANDOM : BUILD_WINDOW, random_range(500, 6000),
                      $sformatf("built_random_%0d", i), random_range(0, 1));
        end
    endtask

    // Receivers of exactly the depth that the ready rule needs, so a beat
    // sent against the rule overflows and is caught. The sustained workload
    // then runs against a controller that is ready in half of the cycles on
    // both request and write channels, and must still reach the goal, whose
    // margin covers write stalls (Riom-SpGEMM Design Specification, section
    // 2.1).
    task automatic test_flow();
        int patterns [0:3];
        patterns = '{2, 1, 3, 4};
        power_up(20, 6);
        for (int i = 0; i < 4; i++) begin
            memory_profile("tight");
            u_memory.request_pattern = patterns[i];
            u_memory.write_pattern   = patterns[(i + 1) % 4];
            note($sformatf("ready patterns %0d and %0d", u_memory.request_pattern, u_memory.write_pattern));
            if (i == 0) begin
                run_job("job_split", 1'b1);
            end else if (i == 2) begin
                run_job("job_random_1", 1'b0);
            end else begin
                run_built(BUILD_RANDOM, random_range(3000, 6000), $sformatf("built_flow_%0d", i), i[0]);
            end
        end

        // sustained workload with stalls
        memory_profile("ideal");
        u_memory.request_pattern = 1;
        u_memory.write_pattern   = 1;
        note($sformatf("ready patterns %0d and %0d", u_memory.request_pattern, u_memory.write_pattern));
        run_job("job_sustained", 1'b1);
        note($sformatf("stalled channels: %0.3f products per cycle over the window", rate_window));
        if (rate_window < RATE_GOAL) begin
            fail($sformatf("job %s: %0.3f products per cycle with stalled channels, goal %0.1f",
                           case_name, rate_window, RATE_GOAL));
        end
    endtask

    // Panel load with responses back to back at full rate. A full panel with
    // no A stream is held to Riom-SpGEMM Design Specification, section 2.3,
    // against a controller that answers in request order: 320 beats plus the
    // read latency, with 16 cycles of margin.
    task automatic test_panel();
        int latencies [0:1];
        int cycles;
        int bound;
        power_up(20, 6);
        latencies = '{30, 100};
        foreach (latencies[i]) begin
            ordered_latency = latencies[i];
            memory_profile("ordered");
            run_built(BUILD_FULL, 0, $sformatf("built_full_panel_%0d", latencies[i]), 1'b1);
            cycles = int'(u_memory.last_panel_cycle - u_memory.first_request_cycle);
            bound  = 320 + latencies[i] + 16;
            note($sformatf("full panel of 1024 entries and 512 pointers loaded %0d cycles after the first request at latency %0d, bound %0d",
                           cycles, latencies[i], bound));
            if (cycles > bound) begin
                fail($sformatf("full panel loaded in %0d cycles at read latency %0d, more than %0d", cycles,
                               latencies[i], bound));
            end
        end
        memory_profile("stream");
        run_built(BUILD_PANEL, 2500, "built_panel", 1'b1);
        note($sformatf("panel of 1022 entries and 512 pointers loaded %0d cycles after the first request",
                       u_memory.last_panel_cycle - u_memory.first_request_cycle));
        u_memory.latency_high = 40;
        u_memory.interleave   = 1'b1;
        run_built(BUILD_PANEL, 1100, "built_panel_interleaved", 1'b0);
        run_job("job_window", 1'b1);
    endtask

    task automatic wait_memory_event(input int kind, input int count, input string what);
        longint deadline;
        deadline = u_memory.cycle + 20000;
        while (u_memory.cycle < deadline
               && ((kind == 0 && u_memory.read_beats_sent < count)
                   || (kind == 1 && u_memory.write_requests < count))) begin
            @(posedge clk);
        end
        if (u_memory.cycle >= deadline) begin
            fail($sformatf("%s: memory event %0d never came", what, kind));
        end
    endtask

    // Core reset in successive cycles of a read response and of a write
    // burst, then a stale response, then a whole job
    task automatic test_core_reset();
        logic [31:0] data;
        bit          error;
        bit          on_write;
        bit          loaded;
        int          offset;
        int          length;
        int          stale_count;
        int          stale_before;
        realtime     asserted;
        realtime     released;
        longint      deadline;
        string       event_name;
        power_up(20, 6);
        for (int point = 0; point < 10; point++) begin
            on_write = point >= 5;
            offset   = on_write ? 3 * (point - 5) : point;
            length   = (point % 5 == 0) ? 60 : 16;
            if (on_write) begin
                memory_profile("ideal");
                build_job(BUILD_RANDOM, 2500, "built_core_reset");
            end else begin
                memory_profile("stream");
                load_case("job_split", loaded);
                if (!loaded) begin
                    return;
                end
            end
            job_start(32'h0);
            wait_memory_event(on_write, 1, "core reset");
            clk_cycles(offset);
            event_name = on_write ? "write request" : "read beat";
            note($sformatf("core reset %0d cycles long, %0d cycles after the first %s", length, offset, event_name));

            #(clk_fraction());
            rst_n = 1'b0;
            u_memory.close_job();
            asserted = $realtime;
            reg_write(IRQ_ENABLE, 32'h2);
            if (length > 16) begin
                access_error(1'b0, C_COUNT, 3'd2, 32'h0, "core register in core reset");
                access_error(1'b1, B_ADDR, 3'd2, 32'h0000_0100, "core register in core reset");
                reg_check(IRQ_ENABLE, 32'h2, "hclk register in core reset");
            end
            if ($realtime < asserted + clk_period * length) begin
                #(asserted + clk_period * length - $realtime);
            end
            rst_n = 1'b1;
            released = $realtime;

            // access in the first hclk cycle after the release
            ahb_access(1'b0, C_COUNT, 3'd2, 32'h0, data, error);
            if (!error && data != 32'h0) begin
                fail($sformatf("C_COUNT %0d right after core reset", data));
            end
            wait_core_ready(released, "core reset");
            check_reset_core("after core reset");
            reg_check(IRQ_ENABLE, 32'h2, "IRQ_ENABLE kept over core reset");
            reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS kept over core reset");

            // stale responses, owed before the reset
            stale_before = u_memory.stale_sent;
            stale_count  = 0;
            foreach (u_memory.lost_tags[i]) begin
                if (stale_count < 6) begin
                    u_memory.queue_stale(u_memory.lost_tags[i]);
                    stale_count++;
                end
            end
            u_memory.queue_stale(8'h00);
            u_memory.queue_stale(8'h47);
            u_memory.queue_stale(8'h86);
            stale_count += 3;
            deadline = u_memory.cycle + 500;
            while (u_memory.stale_sent - stale_before < stale_count && u_memory.cycle < deadline) begin
                @(posedge clk);
            end
            if (u_memory.stale_sent - stale_before < stale_count) begin
                fail($sformatf("stale responses not taken, mem_rd_ready %0b", mem_rd_ready));
            end
            clk_cycles(20);
            reg_check(STALE_TAGS, 32'(stale_count), "stale responses counted");
            note($sformatf("%0d stale responses sent after the reset", stale_count));
            reg_check(IRQ_STATUS, 32'h2, "ERROR for stale responses");
            check_irq(1'b1, "irq for stale responses");
            stale_expected = stale_count;

            // whole job after the reset
            job_start(32'h1);
            job_wait(1'b1);
            job_finish();
            stale_expected = 0;
        end
    endtask

    task automatic check_reset_core(input string what);
        logic [31:0] offsets [0:15];
        offsets = '{CTRL, STATUS, B_ADDR, B_COUNT, PTR_ADDR, ROW_COUNT, A_ADDR, A_COUNT, ROW_BASE, COL_BASE,
                    C_ADDR, C_COUNT, C_BEATS, DROP_B, DROP_A, TILES};
        for (int i = 0; i < 16; i++) begin
            reg_check(offsets[i], 32'h0, what);
        end
        reg_check(STALE_TAGS, 32'h0, what);
    endtask

    // -------------------------------------------------------------------------
    // First accesses after hresetn
    // -------------------------------------------------------------------------

    localparam logic [31:0] KEPT_VALUE  = 32'h0ABC_DEF9;
    localparam logic [31:0] FRESH_VALUE = 32'h0543_21F6;
    localparam logic [31:0] OTHER_VALUE = 32'h5A5A_A5A5;

    realtime clk_rise = 0.0;

    always @(posedge clk) begin
        clk_rise = $realtime;
    end

    // hclk drifts against clk by 4 ps a cycle, so a rising edge at the given
    // delay after a clk edge comes within 250 hclk cycles. Delays taken in
    // rising order, a quarter of clk apart, cost about 60 cycles each.
    task automatic align_hclk(input real delay);
        real phase;
        for (int i = 0; i < 1000; i++) begin
            @(posedge hclk);
            phase = $realtime - clk_rise;
            if (phase >= delay && phase < delay + 0.03) begin
                return;
            end
        end
        note($sformatf("no hclk edge found %0.3f ns after a clk edge", delay));
    endtask

    // hresetn low for its minimum length, 4 hclk cycles plus 1 ps, from a
    // quarter period after a rising edge. Returns where an access started at
    // once has its address phase in the given cycle after the release, cycle
    // 0 being the first whole cycle.
    task automatic fabric_release(input int start);
        #(hclk_period / 4.0);
        hresetn   = 1'b0;
        ahb_sel   = 1'b0;
        ahb_trans = IDLE;
        #(4.0 * hclk_period + 0.001);
        hresetn = 1'b1;
        hclk_cycles(start);
    endtask

    task automatic first_access_sweep();
        string       names [0:5];
        logic [31:0] data;
        logic [31:0] expected;
        bit          right;
        real         delay;
        string       response;
        names = '{"read of B_ADDR", "read of ID", "write of B_ADDR", "write of IRQ_ENABLE", "IDLE transfer",
                  "BUSY transfer"};
        reg_write(B_ADDR, KEPT_VALUE);
        reg_write(COL_BASE, OTHER_VALUE);
        for (int start = 0; start < 4; start++) begin
            for (int kind = 0; kind < 6; kind++) begin
                for (int offset = 0; offset < 4; offset++) begin
                    delay = clk_period * (0.125 + 0.25 * real'(offset));
                    // HRDATA is left at other data than the one expected
                    reg_check(COL_BASE, OTHER_VALUE, "read before hresetn");
                    align_hclk(delay);
                    fabric_release(start);
                    sequence_length = 1;
                    case (kind)
                        0: sequence_item(0, NONSEQ, 1'b0, B_ADDR, 3'd2, 32'h0);
                        1: sequence_item(0, NONSEQ, 1'b0, ID, 3'd2, 32'h0);
                        2: sequence_item(0, NONSEQ, 1'b1, B_ADDR, 3'd2, FRESH_VALUE);
                        3: sequence_item(0, NONSEQ, 1'b1, IRQ_ENABLE, 3'd2, 32'h3);
                        4: sequence_item(0, IDLE, 1'b1, B_ADDR, 3'd2, FRESH_VALUE);
                        default: sequence_item(0, BUSY, 1'b1, B_ADDR, 3'd2, FRESH_VALUE);
                    endcase
                    ahb_burst = (kind == 5) ? 3'b001 : 3'b000;
                    ahb_sequence();
                    ahb_burst = 3'b000;
                    expected = (kind == 0) ? KEPT_VALUE : ID_VALUE;
                    if (kind < 2) begin
                        right = !sequence_error[0] && sequence_rdata[0] == expected;
                    end else if (kind < 4) begin
                        right = !sequence_error[0];
                    end else begin
                        right = !sequence_error[0] && sequence_waits[0] == 0;
                    end
                    if (!right || sequence_aborted) begin
                        response = "OKAY";
                        if (sequence_error[0]) begin
                            response = "ERROR";
                        end
                        fail($sformatf("%s started in hclk cycle %0d after hresetn, %0.3f ns after clk: %s %08h after %0d wait states",
                                       names[kind], start, delay, response, sequence_rdata[0], sequence_waits[0]));
                    end
                    case (kind)
                        2: begin
                            reg_check(B_ADDR, FRESH_VALUE, $sformatf("write of B_ADDR in hclk cycle %0d after hresetn", start));
                            reg_write(B_ADDR, KEPT_VALUE);
                        end
                        3: reg_check(IRQ_ENABLE, 32'h3, $sformatf("write of IRQ_ENABLE in hclk cycle %0d after hresetn", start));
                        4, 5: reg_check(B_ADDR, KEPT_VALUE, $sformatf("%s in hclk cycle %0d after hresetn", names[kind], start));
                        default: ;
                    endcase
                end
            end
        end

        // the same transfers in normal operation
        sequence_length = 2;
        sequence_item(0, IDLE, 1'b1, B_ADDR, 3'd2, FRESH_VALUE);
        sequence_item(1, BUSY, 1'b1, B_ADDR, 3'd2, FRESH_VALUE);
        ahb_sequence();
        reg_check(B_ADDR, KEPT_VALUE, "IDLE and BUSY transfers");
        reg_write(IRQ_ENABLE, 32'h0);

        // hresetn in the wait states of a core register read
        for (int cycles = 1; cycles <= 4; cycles++) begin
            fork
                begin
                    reg_read(B_ADDR, data);
                end
            join_none
            hclk_cycles(2 + cycles);
            #(DRIVE_DELAY);
            if (!(slave_phase && !ahb_readyout)) begin
                fail($sformatf("B_ADDR read not in its wait states %0d cycles into its data phase", cycles));
            end
            fabric_release(0);
            while (sequence_running) begin
                @(posedge hclk);
            end
            if (!sequence_aborted) begin
                fail("B_ADDR read not cut by hresetn");
            end
            reg_check(B_ADDR, KEPT_VALUE, "after a read cut by hresetn");
        end
    endtask

    // Fabric reset during a core register read and during C writes. The job
    // must go on and end as usual.
    task automatic test_fabric_reset();
        logic [31:0] data;
        logic [31:0] status;
        power_up(20, 6);
        first_access_sweep();
        memory_profile("random");
        build_job(BUILD_RANDOM, 9000, "built_fabric_reset");
        job_start(32'h3);
        wait_memory_event(0, 40, "fabric reset");

        // cut a core register read
        fork
            begin
                reg_read(STATUS, data);
            end
        join_none
        hclk_cycles(random_range(1, 4));
        fabric_reset_pulse(4);
        while (sequence_running) begin
            @(posedge hclk);
        end
        if (!sequence_aborted) begin
            fail("read in flight not cut by fabric reset");
        end
        reg_check(ID, ID_VALUE, "first access after fabric reset");
        reg_check(B_ADDR, case_regs[0] & 32'h0FFF_FFFF, "core register after fabric reset");
        reg_read(STATUS, status);
        if (status != 32'h1) begin
            fail($sformatf("STATUS %08h after fabric reset, job should still run", status));
        end
        reg_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after fabric reset");
        reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after fabric reset");

        // cut an interrupt enable write while C beats are written
        wait_memory_event(1, 2, "fabric reset");
        fork
            begin
                reg_write(IRQ_ENABLE, 32'h1);
            end
        join_none
        hclk_cycles(random_range(0, 2));
        fabric_reset_pulse(random_range(4, 7));
        while (sequence_running) begin
            @(posedge hclk);
        end
        reg_write(IRQ_ENABLE, 32'h1);
        reg_check(IRQ_ENABLE, 32'h1, "first access after fabric reset");
        reg_read(STATUS, status);
        if (status != 32'h1) begin
            fail($sformatf("STATUS %08h after second fabric reset, job should still run", status));
        end
        reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after fabric reset");
        job_wait(1'b1);
        job_finish();
        memory_profile("ideal");
        run_built(BUILD_RANDOM, 2000, "built_after_fabric_reset", 1'b1);
        note($sformatf("HREADYOUT watched in %0d resets while idle and %0d in a wait state", watch_idle, watch_waiting));
        if (watch_idle == 0 || watch_waiting == 0) begin
            fail("hresetn not met both while idle and in a wait state");
        end
    endtask

    // Minimum-length resets from power-up, then cut into each clk cycle of a
    // register write and read between the clocks
    task automatic test_reset_cdc();
        localparam logic [31:0] OLD_VALUE = 32'h0A5A_5A5A;
        localparam logic [31:0] NEW_VALUE = 32'h05A5_A5A5;
        logic [31:0] data;
        logic [31:0] response_data;
        bit          response_error;
        realtime     response_end;
        realtime     released;
        int          span;
        bit          with_core;
        bit          with_fabric;
        string       operation_name;
        string       kind_name;

        power_up(16, 4);
        check_reset_values("after minimum power-up resets");
        memory_profile("ideal");
        run_built(BUILD_RANDOM, 1500, "built_power_up", 1'b1);

        reg_write(B_ADDR, OLD_VALUE);
        span = int'((sequence_end - sequence_start) / clk_period) + 3;
        note($sformatf("core register write takes %0.1f ns, sweeping %0d cycles", sequence_end - sequence_start, span));

        for (int kind = 0; kind < 3; kind++) begin
            with_fabric = (kind != 1);
            with_core   = (kind != 0);
            kind_name = (kind == 1) ? "core" : "both";
            for (int operation = 0; operation < 2; operation++) begin
                operation_name = (operation == 0) ? "write" : "read";
                for (int offset = 0; offset <= span; offset++) begin
                    reg_write(B_ADDR, OLD_VALUE);
                    fork
                        begin
                            ahb_access(operation == 0, B_ADDR, 3'd2, NEW_VALUE, response_data, response_error);
                            response_end = $realtime;
                        end
                    join_none
                    @(posedge hclk);
                    #(clk_period * offset);
                    if (kind == 0) begin
                        fabric_reset_pulse(4);
                    end else if (kind == 1) begin
                        core_reset_pulse(16);
                    end else begin
                        both_reset_pulse(clk_period * random_range(0, 8));
                    end
                    released = $realtime;
                    while (sequence_running) begin
                        @(posedge hclk);
                    end
                    if (with_core) begin
                        wait_core_ready(released, "register cut by reset");
                    end
                    reg_read(B_ADDR, data);
                    if (!with_core) begin
                        if (data != OLD_VALUE && !(operation == 0 && data == NEW_VALUE)) begin
                            fail($sformatf("B_ADDR %08h after fabric reset %0d cycles into a %s (old %08h new %08h)",
                                           data, offset, operation_name, OLD_VALUE, NEW_VALUE));
                        end
                    end else begin
                        // A write answered OKAY after the core left reset has
                        // taken effect, which is accepted alongside the reset
                        // value.
                        if (data != 32'h0 && !(kind == 1 && operation == 0 && !response_error
                                               && response_end > released && data == NEW_VALUE)) begin
                            fail($sformatf("B_ADDR %08h after %s reset %0d cycles into a %s",
                                           data, kind_name, offset, operation_name));
                        end
                    end
                    if (kind == 1 && operation == 1 && !response_error && response_data != OLD_VALUE
                        && response_data != 32'h0) begin
                        fail($sformatf("read cut by core reset returned %08h", response_data));
                    end
                end
            end
        end

        // both resets at random points of running jobs, in either order
        for (int i = 0; i < 3; i++) begin
            build_job(BUILD_RANDOM, 2500, "built_cut");
            job_start(32'h0);
            clk_cycles(random_range(100, 3000));
            if (random_range(0, 1)) begin
                both_reset_pulse(clk_period * random_range(0, 14));
            end else begin
                fork
                    fabric_reset_pulse(4);
                    begin
                        #(clk_period * random_range(0, 6));
                        core_reset_pulse(16);
                    end
                join
            end
            wait_core_ready($realtime, "resets in a job");
            check_reset_core("after both resets");
            reg_check(IRQ_ENABLE, 32'h0, "after both resets");
            memory_profile("random");
            run_built(BUILD_RANDOM, 2000, "built_after_resets", 1'b1);
        end
    endtask

    // Worst-case keys, with all keys equal and single buckets held to the
    // rate of random keys of the same shape
    task automatic test_keys();
        real reference;
        power_up(20, 6);
        memory_profile("ideal");
        run_built(BUILD_LONG, 10 * 1024, "built_reference", 1'b1);
        reference = rate_window;
        note($sformatf("random keys: %0.3f products per cycle over the window", reference));
        run_built(BUILD_EQUAL, 10 * 1024, "built_equal", 1'b1);
        note($sformatf("all keys equal: %0.3f products per cycle over the window", rate_window));
        if (rate_window < 0.92 * reference) begin
            fail($sformatf("all keys equal at %0.3f products per cycle against %0.3f for random keys",
                           rate_window, reference));
        end
        run_built(BUILD_BUCKET, 10 * 1024, "built_bucket", 1'b0);
        note($sformatf("one bucket: %0.3f products per cycle over the window", rate_window));
        if (rate_window < 0.92 * reference) begin
            fail($sformatf("one bucket at %0.3f products per cycle against %0.3f for random keys",
                           rate_window, reference));
        end
        run_built(BUILD_CONFLICT, 8 * 1024, "built_conflict", 1'b1);
        note($sformatf("bank conflicts: %0.3f products per cycle over the window", rate_window));
        run_job("job_equal_keys", 1'b1);
        run_job("job_runs", 1'b0);
    endtask

    task automatic test_window();
        logic [31:0] status;
        bit loaded;
        power_up(20, 6);
        memory_profile("random");

        // ERROR alone raises irq during the job
        load_case("job_window", loaded);
        if (loaded) begin
            job_start(32'h2);
            while (!irq && u_memory.cycle < start_cycle + 20000) begin
                @(posedge hclk);
            end
            if (!irq) begin
                fail("no ERROR interrupt for dropped entries");
            end
            reg_read(IRQ_STATUS, status);
            if (status[1] != 1'b1) begin
                fail($sformatf("IRQ_STATUS %08h with irq for dropped entries", status));
            end
            job_wait(1'b0);
            job_finish();
        end
        run_built(BUILD_WINDOW, 5000, "built_window", 1'b1);
        run_built(BUILD_WINDOW, 3000, "built_window_2", 1'b0);
    endtask

    task automatic test_workload();
        power_up(20, 6);
        memory_profile("ideal");
        run_job("job_sustained", 1'b1);
        if (u_memory.log_cycle.size() > 1) begin
            note($sformatf("%0.3f products per cycle from the first to the last C beat",
                           real'(case_counts[5]) / real'(u_memory.last_write_cycle - u_memory.log_cycle[0])));
        end
        $display("FIGURE products_per_cycle %0.3f", rate_window);
        $display("FIGURE products_per_cycle_whole %0.3f", rate_whole);
        $display("FIGURE cycles %0d", done_cycle - start_cycle);
    endtask

    // Short rows held to the broadcast rate of long rows while the four
    // slices still have free formation sets
    task automatic test_short_rows();
        real reference;
        power_up(20, 6);
        memory_profile("ideal");
        run_built(BUILD_LONG, 12 * 1024, "built_long_rows", 1'b1);
        reference = rate_early;
        note($sformatf("rows of 64: %0.3f products per cycle over tiles 1 to 3, %0.3f over the window",
                       rate_early, rate_window));
        run_built(BUILD_SHORT, 12 * 1024, "built_short_rows", 1'b1);
        note($sformatf("rows of 8: %0.3f products per cycle over tiles 1 to 3, %0.3f over the window",
                       rate_early, rate_window));
        if (rate_early < 0.85 * reference) begin
            fail($sformatf("rows of 8 broadcast at %0.3f products per cycle against %0.3f for rows of 64",
                           rate_early, reference));
        end
    endtask

    task automatic run_test(input string name);
        case (name)
            "directed":     test_directed();
            "random":       test_random();
            "flow":         test_flow();
            "panel":        test_panel();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "reset_cdc":    test_reset_cdc();
            "keys":         test_keys();
            "window":       test_window();
            "workload":     test_workload();
            "short_rows":   test_short_rows();
            default:        fail({"unknown test ", name});
        endcase
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    string  test_name;
    int     seed;
    real    watchdog_ns;
    bit     setup_done = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "directed";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 1.0;
        end
        trace_ahb = $test$plusargs("trace_ahb");
        watchdog_ns = 4.0e5;
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        $timeformat(-9, 3, " ns", 10);
        random_seed(seed);
        hclk_start = clk_period * real'(random_range(0, 999)) / 1000.0;
        note($sformatf("test %s seed %0d clk %0.3f ns hclk %0.3f ns from %0.3f ns",
                       test_name, seed, clk_period, hclk_period, hclk_start));
        setup_done = 1'b1;

        run_test(test_name);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed", failures);
        end
        $finish(0);
    end

    // clocks
    initial begin
        wait (setup_done);
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        wait (setup_done);
        #(hclk_start);
        forever begin
            #(hclk_period / 2.0);
            hclk = ~hclk;
        end
    end

    // watchdog
    initial begin
        wait (setup_done);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL %0d checks failed", failures);
        $finish(0);
    end

endmodule
