// -----------------------------------------------------------------------------
// top_broadcaster_tb.v
// Broadcaster unit test with credit-flowed slice models
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module top_broadcaster_tb;

    // -------------------------------------------------------------------------
    // Clock, reset and DUT
    // -------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = ~clk;

    reg          job_start = 1'b0;
    reg          panel_loaded = 1'b0;
    wire         element_allow;
    reg          element_valid = 1'b0;
    reg  [53:0]  element_data = 54'd0;
    reg          elements_done = 1'b1;
    wire         pointer_read;
    wire [7:0]   pointer_address0;
    wire [7:0]   pointer_address1;
    wire [31:0]  pointer_data0;
    wire [31:0]  pointer_data1;
    wire [3:0]   entry_read;
    wire [31:0]  entry_address;
    wire [255:0] entry_data;
    wire         bus_valid;
    wire [1:0]   bus_slice;
    wire         bus_last;
    wire [6:0]   bus_tile;
    wire [11:0]  bus_row;
    wire [31:0]  bus_a_value;
    wire [1:0]   bus_b_valid;
    wire [23:0]  bus_b_col;
    wire [63:0]  bus_b_value;
    wire [3:0]   slice_credit;
    wire [3:0]   slice_release;
    wire         tile_open;
    wire [1:0]   tile_slice;
    wire         broadcast_done;
    wire [31:0]  count_drop_a;
    wire [31:0]  count_tiles;
    wire         error_event;

    broadcaster u_broadcaster (
        .clk (clk), .rst_n (rst_n), .job_start (job_start), .panel_loaded (panel_loaded),
        .element_allow (element_allow), .element_valid (element_valid), .element_data (element_data),
        .elements_done (elements_done),
        .pointer_read (pointer_read), .pointer_address0 (pointer_address0), .pointer_address1 (pointer_address1),
        .pointer_data0 (pointer_data0), .pointer_data1 (pointer_data1),
        .entry_read (entry_read), .entry_address (entry_address), .entry_data (entry_data),
        .bus_valid (bus_valid), .bus_slice (bus_slice), .bus_last (bus_last), .bus_tile (bus_tile),
        .bus_row (bus_row), .bus_a_value (bus_a_value), .bus_b_valid (bus_b_valid), .bus_b_col (bus_b_col),
        .bus_b_value (bus_b_value), .slice_credit (slice_credit), .slice_release (slice_release),
        .tile_open (tile_open), .tile_slice (tile_slice), .broadcast_done (broadcast_done),
        .count_drop_a (count_drop_a), .count_tiles (count_tiles), .error_event (error_event)
    );

    staging u_staging (
        .clk (clk),
        .entry_write (1'b0), .entry_write_address (8'd0), .entry_write_data (256'd0),
        .entry_read (entry_read), .entry_read_address (entry_address), .entry_read_data (entry_data),
        .pointer_write (1'b0), .pointer_write_address (8'd0), .pointer_write_data0 (11'd0), .pointer_write_data1 (11'd0),
        .pointer_read (pointer_read), .pointer_read_address0 (pointer_address0), .pointer_read_address1 (pointer_address1),
        .pointer_read_data0 (pointer_data0), .pointer_read_data1 (pointer_data1)
    );

    wire [3:0]   bcast_valid;
    wire [1:0]   bcast_last;
    wire [13:0]  bcast_tile;
    wire [23:0]  bcast_row;
    wire [63:0]  bcast_a_value;
    wire [3:0]   bcast_b_valid;
    wire [47:0]  bcast_b_col;
    wire [127:0] bcast_b_value;
    reg  [3:0]   bcast_credit = 4'd0;
    reg  [3:0]   bcast_release = 4'd0;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_pair
            slice_repeater #(.PAIR (p)) u_repeater (
                .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
                .bus_valid (bus_valid), .bus_slice (bus_slice), .bus_last (bus_last), .bus_tile (bus_tile),
                .bus_row (bus_row), .bus_a_value (bus_a_value), .bus_b_valid (bus_b_valid), .bus_b_col (bus_b_col),
                .bus_b_value (bus_b_value),
                .bcast_valid (bcast_valid[2 * p +: 2]), .bcast_last (bcast_last[p]), .bcast_tile (bcast_tile[7 * p +: 7]),
                .bcast_row (bcast_row[12 * p +: 12]), .bcast_a_value (bcast_a_value[32 * p +: 32]),
                .bcast_b_valid (bcast_b_valid[2 * p +: 2]), .bcast_b_col (bcast_b_col[24 * p +: 24]),
                .bcast_b_value (bcast_b_value[64 * p +: 64]),
                .bcast_credit (bcast_credit[2 * p +: 2]), .bcast_release (bcast_release[2 * p +: 2]),
                .cout_valid (4'd0), .cout_key (96'd0), .cout_value (128'd0), .cout_tile (14'd0), .cout_done (2'd0),
                .credit_return (slice_credit[2 * p +: 2]), .release_return (slice_release[2 * p +: 2]),
                .word_valid (), .word_key (), .word_value (), .word_tile (), .done ()
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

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
    // Panel, elements and the expected words
    // -------------------------------------------------------------------------

    reg  [10:0] pointer [0:511];
    reg  [63:0] entry [0:1023];
    reg  [53:0] element [0:4095];
    integer     element_count;
    integer     element_next;

    localparam WORDS = 40000;
    reg  [143:0] expect_word [0:WORDS-1];
    integer      expect_count;
    integer      expect_drop;
    integer      expect_tiles;
    integer      received;

    // {last, tile, row, a value, b valid, columns, values} in bits 141:0
    task build_expected;
        integer n;
        integer cur;
        integer stop;
        integer slots;
        integer tile;
        integer width;
        reg [63:0] first;
        reg [63:0] second;
        reg [1:0]  valid;
        begin
            expect_count = 0;
            expect_drop = 0;
            slots = 0;
            tile = 0;
            for (n = 0; n < element_count; n = n + 1) begin
                if (!element[n][53]) begin
                    expect_drop = expect_drop + 1;
                end else begin
                    cur = pointer[element[n][40:32]];
                    stop = pointer[element[n][40:32] + 1];
                    while (cur < stop) begin
                        width = (stop - cur >= 2 && slots <= 1022) ? 2 : 1;
                        first = entry[cur];
                        second = (width == 2) ? entry[cur + 1] : 64'd0;
                        valid = {(width == 2) && !second[31], !first[31]};
                        slots = slots + width;
                        expect_word[expect_count] = {1'b0, (slots == 1024), tile[6:0], element[n][52:41], element[n][31:0],
                                                     valid, second[11:0], first[11:0], second[63:32], first[63:32]};
                        expect_count = expect_count + 1;
                        if (slots == 1024) begin
                            slots = 0;
                            tile = tile + 1;
                        end
                        cur = cur + width;
                    end
                end
            end
            if (slots != 0) begin
                expect_word[expect_count - 1][141] = 1'b1;
                tile = tile + 1;
            end
            expect_tiles = tile;
        end
    endtask

    // fetch side: one element per cycle when allowed
    always @(posedge clk) begin
        element_valid <= 1'b0;
        if (element_allow && panel_loaded && element_next < element_count) begin
            element_valid <= 1'b1;
            element_data  <= element[element_next];
            element_next = element_next + 1;
        end
        elements_done <= (element_next >= element_count);
    end

    // -------------------------------------------------------------------------
    // Slice models
    // -------------------------------------------------------------------------

    integer queue_fill [0:3];
    integer pop_percent = 100;
    integer release_min = 20;
    integer release_max = 60;
    integer release_at [0:3];
    integer free_since [0:3];
    reg     slice_free [0:3];
    reg     in_tile [0:3];
    integer last_owner;
    integer first_word_cycle;
    integer last_word_cycle;
    integer s;
    integer q;
    reg [143:0] got;

    initial begin
        for (s = 0; s < 4; s = s + 1) begin
            queue_fill[s] = 0;
            release_at[s] = -1;
            free_since[s] = 0;
            slice_free[s] = 1'b1;
            in_tile[s] = 1'b0;
        end
        last_owner = 3;
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            // queue pop and credit
            bcast_credit[s] <= 1'b0;
            if (queue_fill[s] > 0 && (($random(seed) % 100 + 100) % 100) < pop_percent) begin
                queue_fill[s] = queue_fill[s] - 1;
                bcast_credit[s] <= 1'b1;
            end
            // release after the passes
            bcast_release[s] <= 1'b0;
            if (release_at[s] == cycle) begin
                bcast_release[s] <= 1'b1;
                slice_free[s] = 1'b1;
                free_since[s] = cycle;
                release_at[s] = -1;
            end
            if (bcast_valid[s]) begin
                queue_fill[s] = queue_fill[s] + 1;
                check(queue_fill[s] <= 8, "slice queue within eight words");
                got = {1'b0, bcast_last[s / 2], bcast_tile[7 * (s / 2) +: 7], bcast_row[12 * (s / 2) +: 12],
                       bcast_a_value[32 * (s / 2) +: 32], bcast_b_valid[2 * (s / 2) +: 2], bcast_b_col[24 * (s / 2) +: 24],
                       bcast_b_value[64 * (s / 2) +: 64]};
                // entry data only matters where the entry is present
                if (received < expect_count) begin
                    check(got[143:90] === expect_word[received][143:90], "word header");
                    check(got[89:88] === expect_word[received][89:88], "entry valid bits");
                    check(got[75:64] === expect_word[received][75:64] && got[31:0] === expect_word[received][31:0], "first entry");
                    check(got[87:76] === expect_word[received][87:76] && got[63:32] === expect_word[received][63:32], "second entry");
                end else begin
                    check(1'b0, "word beyond the expected stream");
                end
                if (received == 0) first_word_cycle = cycle;
                last_word_cycle = cycle;
                received = received + 1;
                // tile assignment
                if (!in_tile[s]) begin
                    check(slice_free[s] === 1'b1, "new tile only on a released slice");
                    // slices skipped in round-robin order must have been busy
                    q = (last_owner + 1) % 4;
                    while (q != s) begin
                        check(!(slice_free[q] && free_since[q] < cycle - 12), "round robin skipped a free slice");
                        q = (q + 1) % 4;
                    end
                    last_owner = s;
                    in_tile[s] = 1'b1;
                    slice_free[s] = 1'b0;
                end
                if (bcast_last[s / 2]) begin
                    in_tile[s] = 1'b0;
                    release_at[s] = cycle + release_min + (($random(seed) % (release_max - release_min + 1)) + (release_max - release_min + 1)) % (release_max - release_min + 1);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Jobs
    // -------------------------------------------------------------------------

    integer job;
    integer n;
    integer row;
    integer length;
    integer total;
    integer timeout;
    integer row_count;
    integer drop_count;
    reg [31:0] value;

    task load_panel;
        input integer rows;
        input integer max_length;
        input integer fixed;
        begin
            row_count = rows;
            total = 0;
            for (row = 0; row < rows; row = row + 1) begin
                pointer[row] = total;
                length = fixed ? max_length : (($random(seed) % (max_length + 1)) + max_length + 1) % (max_length + 1);
                if (total + length > 1024) length = 1024 - total;
                total = total + length;
            end
            pointer[rows] = total;
            for (n = 0; n < 1024; n = n + 1) begin
                value = $random(seed);
                entry[n] = {value, (($random(seed) & 7) == 0), 19'd0, value[11:0] ^ 12'h5A5};
            end
            for (n = 0; n < 512; n = n + 1) begin
                if (n > rows) pointer[n] = $random(seed);
                if (n % 2 == 0) u_staging.u_pointer_ram0.u_macro.mem[n / 2] = {21'd0, pointer[n]};
                else u_staging.u_pointer_ram1.u_macro.mem[n / 2] = {21'd0, pointer[n]};
            end
            for (n = 0; n < 1024; n = n + 1) begin
                case (n % 4)
                    0: u_staging.u_entry_ram0.u_macro.mem[n / 4] = entry[n];
                    1: u_staging.u_entry_ram1.u_macro.mem[n / 4] = entry[n];
                    2: u_staging.u_entry_ram2.u_macro.mem[n / 4] = entry[n];
                    default: u_staging.u_entry_ram3.u_macro.mem[n / 4] = entry[n];
                endcase
            end
        end
    endtask

    task make_elements;
        input integer count;
        input integer drop_percent;
        input integer in_order;
        begin
            element_count = count;
            for (n = 0; n < count; n = n + 1) begin
                element[n][31:0]  = $random(seed);
                element[n][52:41] = $random(seed);
                element[n][40:32] = in_order ? (n % row_count) : ((($random(seed) % row_count) + row_count) % row_count);
                element[n][53]    = ((($random(seed) % 100) + 100) % 100) >= drop_percent;
            end
        end
    endtask

    task run_job;
        begin
            build_expected;
            received = 0;
            element_next = 0;
            @(posedge clk);
            job_start <= 1'b1;
            @(posedge clk);
            job_start <= 1'b0;
            repeat (3) @(posedge clk);
            panel_loaded <= 1'b1;
            timeout = 0;
            while (!(broadcast_done && received == expect_count && timeout > 10) && timeout < 400000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            check(timeout < 400000, "job finished");
            check(received == expect_count, "every expected word received");
            check(count_drop_a == expect_drop, "DROP_A count");
            check(count_tiles == expect_tiles, "tile count");
            $display("job %0d: elements %0d words %0d tiles %0d drop_a %0d first to last word %0d cycles",
                     job, element_count, expect_count, count_tiles, count_drop_a, last_word_cycle - first_word_cycle + 1);
            // wait for the slices to release before the next job
            repeat (release_max + 50) @(posedge clk);
            panel_loaded <= 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        element_count = 0;
        element_next = 0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);

        // long rows split over many tiles, fast slices
        job = 0;
        load_panel(100, 30, 0);
        make_elements(400, 10, 0);
        run_job;

        // rows of one or two entries back to back, credits and slices never limit
        job = 1;
        pop_percent = 100;
        release_min = 5;
        release_max = 10;
        load_panel(500, 2, 1);
        make_elements(1200, 0, 1);
        run_job;
        check(last_word_cycle - first_word_cycle + 1 <= expect_count + 2, "rows issue back to back");
        job = 2;
        load_panel(511, 1, 0);
        make_elements(1200, 0, 0);
        run_job;

        // slow slices: credits run out and round robin skips busy slices
        job = 3;
        pop_percent = 30;
        release_min = 200;
        release_max = 1500;
        load_panel(300, 9, 0);
        make_elements(1400, 20, 0);
        run_job;

        // every element dropped, no tile
        job = 4;
        pop_percent = 80;
        release_min = 20;
        release_max = 60;
        make_elements(50, 100, 0);
        run_job;

        // full tile at a row end and a row of one entry at a tile edge
        job = 5;
        load_panel(2, 512, 1);
        make_elements(7, 0, 0);
        run_job;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
