// -----------------------------------------------------------------------------
// top_fetch_tb.v
// Fetch unit test with an out-of-order read controller
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module top_fetch_tb;

    // -------------------------------------------------------------------------
    // Clock, reset and DUT
    // -------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = ~clk;

    reg          mem_rd_valid = 1'b0;
    reg  [255:0] mem_rd_data = 256'd0;
    reg  [7:0]   mem_rd_tag = 8'd0;
    wire         mem_rd_ready;
    wire         mem_wr_valid;
    wire [255:0] mem_wr_data;
    reg          mem_wr_ready = 1'b1;
    wire         mem_req_valid;
    wire         mem_req_write;
    wire [27:0]  mem_req_addr;
    wire [3:0]   mem_req_len;
    wire [7:0]   mem_req_tag;
    reg          mem_req_ready = 1'b0;

    reg          job_start = 1'b0;
    reg  [27:0]  job_b_addr;
    reg  [10:0]  job_b_count;
    reg  [27:0]  job_ptr_addr;
    reg  [8:0]   job_row_count;
    reg  [27:0]  job_a_addr;
    reg  [23:0]  job_a_count;
    reg  [19:0]  job_row_base;
    reg  [31:0]  job_col_base;
    reg          element_allow = 1'b0;

    wire         rd_valid;
    wire [255:0] rd_data;
    wire [7:0]   rd_tag;
    wire         rd_ready_next;
    wire         wr_ready;
    wire         req_ready;
    wire         read_req;
    wire [27:0]  read_req_addr;
    wire [3:0]   read_req_len;
    wire [7:0]   read_req_tag;
    wire         read_grant;
    wire         write_grant;
    wire         entry_write;
    wire [7:0]   entry_write_address;
    wire [255:0] entry_write_data;
    wire         pointer_write;
    wire [7:0]   pointer_write_address;
    wire [10:0]  pointer_write_data0;
    wire [10:0]  pointer_write_data1;
    wire         element_valid;
    wire [53:0]  element_data;
    wire         elements_done;
    wire         panel_loaded;
    wire [31:0]  count_drop_b;
    wire [31:0]  count_stale_tags;
    wire         error_event;
    wire [255:0] entry_read_data;
    wire [31:0]  pointer_read_data0;
    wire [31:0]  pointer_read_data1;

    mem_ports u_ports (
        .clk (clk), .rst_n (rst_n),
        .mem_rd_valid (mem_rd_valid), .mem_rd_data (mem_rd_data), .mem_rd_tag (mem_rd_tag), .mem_rd_ready (mem_rd_ready),
        .mem_wr_valid (mem_wr_valid), .mem_wr_data (mem_wr_data), .mem_wr_ready (mem_wr_ready),
        .mem_req_valid (mem_req_valid), .mem_req_write (mem_req_write), .mem_req_addr (mem_req_addr),
        .mem_req_len (mem_req_len), .mem_req_tag (mem_req_tag), .mem_req_ready (mem_req_ready),
        .rd_valid (rd_valid), .rd_data (rd_data), .rd_tag (rd_tag), .wr_ready (wr_ready), .req_ready (req_ready),
        .rd_ready_next (rd_ready_next), .wr_send (1'b0), .wr_send_data (256'd0),
        .read_req (read_req), .read_req_addr (read_req_addr), .read_req_len (read_req_len), .read_req_tag (read_req_tag),
        .read_grant (read_grant), .write_req (1'b0), .write_req_addr (28'd0), .write_req_len (4'd0), .write_grant (write_grant)
    );

    fetch u_fetch (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .job_start (job_start), .job_b_addr (job_b_addr), .job_b_count (job_b_count), .job_ptr_addr (job_ptr_addr),
        .job_row_count (job_row_count), .job_a_addr (job_a_addr), .job_a_count (job_a_count),
        .job_row_base (job_row_base), .job_col_base (job_col_base),
        .rd_valid (rd_valid), .rd_data (rd_data), .rd_tag (rd_tag), .rd_ready_next (rd_ready_next),
        .read_req (read_req), .read_req_addr (read_req_addr), .read_req_len (read_req_len), .read_req_tag (read_req_tag),
        .read_grant (read_grant),
        .entry_write (entry_write), .entry_address (entry_write_address), .entry_data (entry_write_data),
        .pointer_write (pointer_write), .pointer_address (pointer_write_address),
        .pointer_data0 (pointer_write_data0), .pointer_data1 (pointer_write_data1),
        .element_allow (element_allow), .element_valid (element_valid), .element_data (element_data),
        .elements_done (elements_done), .panel_loaded (panel_loaded),
        .count_drop_b (count_drop_b), .count_stale_tags (count_stale_tags), .error_event (error_event)
    );

    staging u_staging (
        .clk (clk),
        .entry_write (entry_write), .entry_write_address (entry_write_address), .entry_write_data (entry_write_data),
        .entry_read (4'd0), .entry_read_address (32'd0), .entry_read_data (entry_read_data),
        .pointer_write (pointer_write), .pointer_write_address (pointer_write_address),
        .pointer_write_data0 (pointer_write_data0), .pointer_write_data1 (pointer_write_data1),
        .pointer_read (1'b0), .pointer_read_address0 (8'd0), .pointer_read_address1 (8'd0),
        .pointer_read_data0 (pointer_read_data0), .pointer_read_data1 (pointer_read_data1)
    );

    // -------------------------------------------------------------------------
    // Memory image and checks
    // -------------------------------------------------------------------------

    reg  [255:0] memory [0:4095];
    integer passed = 0;
    integer failed = 0;
    integer seed = 1;
    integer cycle = 0;

    task check;
        input        condition;
        input [8*64-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 20) $display("FAIL %0s at cycle %0d", what, cycle);
            end
        end
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    // -------------------------------------------------------------------------
    // Controller: requests
    // -------------------------------------------------------------------------

    localparam SLOTS = 64;
    reg  [7:0]  slot_tag   [0:SLOTS-1];
    reg  [27:0] slot_addr  [0:SLOTS-1];
    reg  [4:0]  slot_left  [0:SLOTS-1];
    integer     slot_time  [0:SLOTS-1];
    reg         slot_busy  [0:SLOTS-1];
    reg         tag_open   [0:255];
    integer     beats_requested = 0;
    integer     latency_max = 150;
    integer     latency_min = 20;
    integer     ready_percent = 80;
    integer     send_percent = 90;
    integer     stale_sent = 0;
    reg         stale_quiet = 1'b0;
    reg         req_ready_d1 = 1'b0;
    reg         req_ready_d2 = 1'b0;
    reg         rd_ready_d1 = 1'b0;
    reg         rd_ready_d2 = 1'b0;
    integer i;
    integer k;

    initial begin
        for (i = 0; i < SLOTS; i = i + 1) slot_busy[i] = 1'b0;
        for (i = 0; i < 256; i = i + 1) tag_open[i] = 1'b0;
    end

    always @(posedge clk) begin
        req_ready_d2 <= req_ready_d1;
        req_ready_d1 <= mem_req_ready;
        mem_req_ready <= rst_n && (($random(seed) % 100 + 100) % 100 < ready_percent);
        if (mem_req_valid) begin
            check(req_ready_d2 === 1'b1, "request sent without ready two cycles back");
            check(mem_req_write === 1'b0, "read-only job wrote");
            check(tag_open[mem_req_tag] === 1'b0, "tag reused while outstanding");
            tag_open[mem_req_tag] = 1'b1;
            k = -1;
            for (i = SLOTS - 1; i >= 0; i = i - 1) if (!slot_busy[i]) k = i;
            slot_busy[k] = 1'b1;
            slot_tag[k]  = mem_req_tag;
            slot_addr[k] = mem_req_addr;
            slot_left[k] = mem_req_len + 5'd1;
            slot_time[k] = cycle + latency_min + ($random(seed) % (latency_max - latency_min + 1) + (latency_max - latency_min + 1)) % (latency_max - latency_min + 1);
            beats_requested = beats_requested + mem_req_len + 1;
            // tag plan
            if (mem_req_tag[7:4] == 4'h0) begin
                check(mem_req_addr == job_b_addr + 16 * mem_req_tag[3:0], "B request address");
            end else if (mem_req_tag[7:3] == 5'b01000) begin
                check(mem_req_addr == job_ptr_addr + 8 * mem_req_tag[2:0], "pointer request address");
                check(mem_req_len <= 4'd7, "pointer request length");
            end else if (mem_req_tag[7:3] == 5'b10000) begin
                check(mem_req_len <= 4'd3, "A request length");
                check(mem_req_addr >= job_a_addr && mem_req_addr + mem_req_len < job_a_addr + (job_a_count + 3) / 4, "A request range");
            end else begin
                check(1'b0, "tag outside the plan");
            end
        end
    end

    // -------------------------------------------------------------------------
    // Controller: responses, beat by beat in random order
    // -------------------------------------------------------------------------

    integer pick;
    integer count_ready;
    reg [7:0] stale_tag;

    always @(posedge clk) begin
        rd_ready_d2 <= rd_ready_d1;
        rd_ready_d1 <= mem_rd_ready;
        mem_rd_valid <= 1'b0;
        if (rst_n && rd_ready_d1 === 1'b1 && (($random(seed) % 100 + 100) % 100 < send_percent)) begin
            // rd_ready_d1 holds the pin of the cycle before this one, which is
            // two cycles before the beat driven here
            count_ready = 0;
            for (i = 0; i < SLOTS; i = i + 1) if (slot_busy[i] && slot_time[i] <= cycle) count_ready = count_ready + 1;
            if (($random(seed) & 255) == 0 && !stale_quiet) begin
                // stale beat, tag never used by the engine
                stale_tag = (($random(seed) & 1) != 0) ? 8'h20 : 8'hC3;
                mem_rd_valid <= 1'b1;
                mem_rd_tag   <= stale_tag;
                mem_rd_data  <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                stale_sent = stale_sent + 1;
            end else if (count_ready != 0) begin
                pick = ($random(seed) % count_ready + count_ready) % count_ready;
                k = -1;
                for (i = 0; i < SLOTS; i = i + 1) begin
                    if (slot_busy[i] && slot_time[i] <= cycle) begin
                        if (pick == 0) k = i;
                        pick = pick - 1;
                    end
                end
                mem_rd_valid <= 1'b1;
                mem_rd_tag   <= slot_tag[k];
                mem_rd_data  <= memory[slot_addr[k]];
                slot_addr[k] = slot_addr[k] + 1;
                slot_left[k] = slot_left[k] - 1;
                if (slot_left[k] == 0) begin
                    slot_busy[k] = 1'b0;
                    tag_open[slot_tag[k]] = 1'b0;
                end
            end
        end
    end

    // The rule must keep the pointer queue from overflowing
    always @(posedge clk) begin
        if (rst_n) begin
            check(u_fetch.u_pointer_fifo.fill <= 5'd12, "pointer queue within twelve beats");
        end
    end

    // -------------------------------------------------------------------------
    // Element consumer
    // -------------------------------------------------------------------------

    integer allow_percent = 70;
    integer element_index = 0;
    reg [63:0] item;
    reg [19:0] row_offset;
    reg [53:0] expect_element;

    always @(posedge clk) begin
        element_allow <= (($random(seed) % 100 + 100) % 100 < allow_percent);
        if (element_valid) begin
            item = memory[job_a_addr + element_index / 4][64 * (element_index % 4) +: 64];
            row_offset = item[63:44] - job_row_base;
            expect_element = {(item[40:32] < job_row_count) && (row_offset[19:12] == 0), row_offset[11:0], item[40:32], item[31:0]};
            check(element_data === expect_element, "A element in stream order");
            check(element_index < job_a_count, "no element beyond A_COUNT");
            check(panel_loaded === 1'b1, "elements only after the panel load");
            element_index = element_index + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Jobs
    // -------------------------------------------------------------------------

    integer job;
    integer n;
    integer row;
    integer drop_expect;
    integer pointer_value;
    integer timeout;
    reg [31:0] column;
    reg [31:0] offset;
    reg [63:0] stored;
    reg [31:0] pointer_word;
    integer stale_before;

    task run_job;
        input integer b_count;
        input integer row_count;
        input integer a_count;
        begin
            // image: panel, pointers, A stream, random junk in between
            for (i = 0; i < 4096; i = i + 1) memory[i] = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            job_b_addr    = 3 + ($random(seed) & 63);
            job_b_count   = b_count;
            job_ptr_addr  = job_b_addr + (b_count + 3) / 4 + ($random(seed) & 7);
            job_row_count = row_count;
            job_a_addr    = job_ptr_addr + (row_count + 8) / 8 + ($random(seed) & 7);
            job_a_count   = a_count;
            job_row_base  = $random(seed);
            job_col_base  = $random(seed);
            // B columns: most in the window, some outside
            drop_expect = 0;
            for (n = 0; n < b_count; n = n + 1) begin
                column = job_col_base + (($random(seed) & 7) == 0 ? $random(seed) : ($random(seed) & 32'hFFF));
                offset = column - job_col_base;
                if (offset >= 4096) drop_expect = drop_expect + 1;
                memory[job_b_addr + n / 4][64 * (n % 4) +: 32] = column;
            end
            // pointers: non-decreasing up to b_count
            pointer_value = 0;
            for (row = 0; row <= row_count; row = row + 1) begin
                if (row == row_count) begin
                    pointer_value = b_count;
                end else if (pointer_value < b_count && ($random(seed) & 3) != 0) begin
                    pointer_value = pointer_value + (($random(seed) & 15) % (b_count - pointer_value + 1));
                end
                memory[job_ptr_addr + row / 8][32 * (row % 8) +: 32] = {$random(seed) & 32'hFFFFF800, 11'd0} | pointer_value;
                memory[job_ptr_addr + row / 8][32 * (row % 8) +: 32] = pointer_value;
            end
            // A elements: k mostly in range, rows mostly in the window
            for (n = 0; n < a_count; n = n + 1) begin
                item[31:0]  = $random(seed);
                item[40:32] = (($random(seed) & 15) == 0) ? ($random(seed) & 511) : (($random(seed) & 511) % row_count);
                item[43:41] = 3'd0;
                item[63:44] = job_row_base + ((($random(seed) & 15) == 0) ? $random(seed) : ($random(seed) & 12'hFFF));
                memory[job_a_addr + n / 4][64 * (n % 4) +: 64] = item;
            end

            element_index = 0;
            beats_requested = 0;
            stale_before = count_stale_tags - stale_sent;
            @(posedge clk);
            job_start <= 1'b1;
            @(posedge clk);
            job_start <= 1'b0;
            timeout = 0;
            while (!(panel_loaded && elements_done && element_index == a_count && timeout > 4) && timeout < 200000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            check(timeout < 200000, "job finished");
            repeat (300) @(posedge clk);
            // The count lags the beat by the port register and stage two
            stale_quiet = 1'b1;
            repeat (8) @(posedge clk);
            check(beats_requested == (b_count + 3) / 4 + (row_count + 8) / 8 + (a_count + 3) / 4, "only the beats the job needs");
            check(element_index == a_count, "every A element delivered");
            check(count_drop_b == drop_expect, "DROP_B count");
            check(count_stale_tags - stale_sent == stale_before, "STALE_TAGS count");
            stale_quiet = 1'b0;
            // staged entries
            for (n = 0; n < b_count; n = n + 1) begin
                column = memory[job_b_addr + n / 4][64 * (n % 4) +: 32];
                offset = column - job_col_base;
                case (n % 4)
                    0: stored = u_staging.u_entry_ram0.u_macro.mem[n / 4];
                    1: stored = u_staging.u_entry_ram1.u_macro.mem[n / 4];
                    2: stored = u_staging.u_entry_ram2.u_macro.mem[n / 4];
                    default: stored = u_staging.u_entry_ram3.u_macro.mem[n / 4];
                endcase
                check(stored[63:32] === memory[job_b_addr + n / 4][64 * (n % 4) + 32 +: 32], "staged B value");
                check(stored[31] === (offset >= 4096), "staged drop flag");
                check(stored[11:0] === offset[11:0], "staged column offset");
            end
            for (row = 0; row <= row_count; row = row + 1) begin
                if (row % 2 == 0) pointer_word = u_staging.u_pointer_ram0.u_macro.mem[row / 2];
                else pointer_word = u_staging.u_pointer_ram1.u_macro.mem[row / 2];
                check(pointer_word[10:0] === memory[job_ptr_addr + row / 8][32 * (row % 8) +: 11], "staged pointer");
            end
            $display("job %0d: B %0d rows %0d A %0d drop_b %0d stale %0d cycles %0d", job, b_count, row_count, a_count, count_drop_b, count_stale_tags, timeout);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);
        job = 0;
        // full panel, short latency
        latency_min = 5; latency_max = 40;
        run_job(1024, 511, 300);
        job = 1;
        // long latency and back-pressure on requests
        latency_min = 100; latency_max = 160; ready_percent = 50;
        run_job(1021, 200, 257);
        job = 2;
        // pointers read at full rate to test the ready rule
        latency_min = 100; latency_max = 101; ready_percent = 100; send_percent = 100;
        run_job(37, 511, 5);
        job = 3;
        // empty panel and a single row
        latency_min = 1; latency_max = 200; send_percent = 60; allow_percent = 20;
        run_job(0, 1, 1);
        job = 4;
        allow_percent = 100;
        run_job(513, 63, 1000);
        job = 5;
        run_job(1, 8, 0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
