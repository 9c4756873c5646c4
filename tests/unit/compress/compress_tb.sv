// -----------------------------------------------------------------------------
// compress_tb.sv
// Self-checking testbench of the compress stage
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module compress_tb;

    localparam int MAX_WORDS    = 65536;
    localparam int MAX_ENTRIES  = 32768;
    localparam int MAX_TILES    = 1024;
    localparam int QUEUE_DEPTH  = 12;
    localparam int ROOM_WORDS   = 8;
    localparam int SEND_LATENCY = 7;
    localparam int RATE_SLACK   = 60;
    localparam int STALL_LIMIT  = 5000;
    localparam int PRINT_LIMIT  = 20;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // -------------------------------------------------------------------------
    // Cases
    // -------------------------------------------------------------------------

    logic [1:0]  word_live  [MAX_WORDS];
    logic        word_last  [MAX_WORDS];
    logic [6:0]  word_tile  [MAX_WORDS];
    logic [23:0] word_key0  [MAX_WORDS];
    logic [23:0] word_key1  [MAX_WORDS];
    logic [31:0] word_value0 [MAX_WORDS];
    logic [31:0] word_value1 [MAX_WORDS];
    int          word_count;

    logic [23:0] expect_key   [MAX_ENTRIES];
    logic [31:0] expect_value [MAX_ENTRIES];
    int          tile_first   [MAX_TILES];
    int          tile_entries [MAX_TILES];
    logic [6:0]  tile_number  [MAX_TILES];
    int          tile_count;

    task automatic load(input string words_path, input string expect_path);
        int file;
        int fields;
        int entry;
        string line;
        logic [31:0] f [7];

        word_count = 0;
        file = $fopen(words_path, "r");
        if (file == 0) $fatal(1, "cannot open %s", words_path);
        while ($fgets(line, file) != 0) begin
            fields = $sscanf(line, "%h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6]);
            if (fields == 7) begin
                word_live[word_count] = f[0][1:0];
                word_last[word_count] = f[1][0];
                word_tile[word_count] = f[2][6:0];
                word_key0[word_count] = f[3][23:0];
                word_key1[word_count] = f[4][23:0];
                word_value0[word_count] = f[5];
                word_value1[word_count] = f[6];
                word_count++;
            end
        end
        $fclose(file);

        tile_count = 0;
        entry = 0;
        tile_first[0] = 0;
        file = $fopen(expect_path, "r");
        if (file == 0) $fatal(1, "cannot open %s", expect_path);
        while ($fgets(line, file) != 0) begin
            if (line.substr(0, 2) == "end") begin
                tile_entries[tile_count] = entry - tile_first[tile_count];
                tile_count++;
                tile_first[tile_count] = entry;
            end else begin
                fields = $sscanf(line, "%h %h %h", f[0], f[1], f[2]);
                if (fields == 3) begin
                    tile_number[tile_count] = f[0][6:0];
                    expect_key[entry] = f[1][23:0];
                    expect_value[entry] = f[2];
                    entry++;
                end
            end
        end
        $fclose(file);
    endtask

    // -------------------------------------------------------------------------
    // Unit under test
    // -------------------------------------------------------------------------

    logic        pair_valid;
    logic [1:0]  pair_live;
    logic [23:0] pair_key0;
    logic [23:0] pair_key1;
    logic [31:0] pair_value0;
    logic [31:0] pair_value1;
    logic        pair_last;
    logic [6:0]  pair_tile;
    wire         pair_room;
    wire  [1:0]  cout_valid;
    wire  [47:0] cout_key;
    wire  [63:0] cout_value;
    wire  [6:0]  cout_tile;
    wire         cout_done;
    logic        cout_ready;

    compress dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pair_valid  (pair_valid),
        .pair_live   (pair_live),
        .pair_key0   (pair_key0),
        .pair_key1   (pair_key1),
        .pair_value0 (pair_value0),
        .pair_value1 (pair_value1),
        .pair_last   (pair_last),
        .pair_tile   (pair_tile),
        .pair_room   (pair_room),
        .cout_valid  (cout_valid),
        .cout_key    (cout_key),
        .cout_value  (cout_value),
        .cout_tile   (cout_tile),
        .cout_done   (cout_done),
        .cout_ready  (cout_ready)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic fail(input string message);
        failed++;
        if (failed <= PRINT_LIMIT) $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    int   cycle = 0;
    logic ready_history [4];
    int   open_tile;
    int   seen_entries;
    logic seen [MAX_ENTRIES];

    task automatic take_entry(input logic [23:0] key, input logic [31:0] value);
        int found = -1;

        if (open_tile >= tile_count) begin
            fail($sformatf("C entry %06h after the last tile", key));
            return;
        end
        if (cout_tile !== tile_number[open_tile]) begin
            fail($sformatf("C entry %06h with tile %0d, open tile is %0d", key, cout_tile, tile_number[open_tile]));
        end
        for (int e = tile_first[open_tile]; e < tile_first[open_tile] + tile_entries[open_tile]; e++) begin
            if (expect_key[e] == key) found = e;
        end
        if (found < 0) begin
            fail($sformatf("tile %0d: unexpected key %06h", open_tile, key));
        end else if (seen[found]) begin
            fail($sformatf("tile %0d: key %06h twice", open_tile, key));
        end else begin
            seen[found] = 1'b1;
            seen_entries++;
            if (value !== expect_value[found]) begin
                fail($sformatf("tile %0d: key %06h value %08h, expected %08h", open_tile, key, value, expect_value[found]));
            end else begin
                passed++;
            end
        end
    endtask

    // sampled between the clock edges
    task automatic check_outputs();
        if (cout_valid !== 2'b00) begin
            if (ready_history[1] !== 1'b1) begin
                fail("C word without cout_ready two cycles before");
            end
            if (cout_valid[0]) take_entry(cout_key[23:0], cout_value[31:0]);
            if (cout_valid[1]) take_entry(cout_key[47:24], cout_value[63:32]);
        end
        if (cout_done === 1'b1) begin
            if (open_tile >= tile_count) begin
                fail("cout_done after the last tile");
            end else begin
                if (seen_entries != tile_entries[open_tile]) begin
                    fail($sformatf("tile %0d: cout_done after %0d of %0d entries", open_tile, seen_entries, tile_entries[open_tile]));
                end else begin
                    passed++;
                end
                if (cout_valid !== 2'b00) begin
                    fail("cout_done together with a C word");
                end
                open_tile++;
                seen_entries = 0;
            end
        end
    endtask

    // queue room promise and overflow
    task automatic check_queue();
        if (pair_room && (QUEUE_DEPTH - int'(dut.u_input.count_next) < ROOM_WORDS)) begin
            fail($sformatf("pair_room high with %0d words queued", dut.u_input.count_next));
        end
        if (pair_valid && dut.u_input.count == QUEUE_DEPTH && !dut.u_input.pop) begin
            fail("pair word into a full queue");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sender and receiver
    // -------------------------------------------------------------------------

    int   send_next;
    int   in_flight [SEND_LATENCY];
    logic room_previous;

    task automatic run_pass(input bit full_rate, output int cycles);
        int start;
        int last_done;
        int idle;
        int issue;

        for (int n = 0; n < SEND_LATENCY; n++) in_flight[n] = -1;
        send_next = 0;
        open_tile = 0;
        seen_entries = 0;
        for (int e = 0; e < MAX_ENTRIES; e++) seen[e] = 1'b0;
        start = cycle;
        last_done = cycle;
        idle = 0;

        while (open_tile < tile_count && idle < STALL_LIMIT) begin
            @(negedge clk);
            cycle++;
            check_outputs();
            check_queue();
            if (cout_done === 1'b1) last_done = cycle;
            idle = (cout_valid !== 2'b00 || cout_done === 1'b1) ? 0 : idle + 1;

            // word presented this cycle, issued SEND_LATENCY cycles ago
            issue = -1;
            if (room_previous && send_next < word_count && (full_rate || $urandom_range(99) < 70)) begin
                issue = send_next;
                send_next++;
            end
            room_previous = pair_room;
            for (int n = SEND_LATENCY - 1; n > 0; n--) in_flight[n] = in_flight[n - 1];
            in_flight[0] = issue;

            pair_valid = (in_flight[SEND_LATENCY - 1] >= 0);
            if (pair_valid) begin
                pair_live = word_live[in_flight[SEND_LATENCY - 1]];
                pair_last = word_last[in_flight[SEND_LATENCY - 1]];
                pair_tile = word_tile[in_flight[SEND_LATENCY - 1]];
                pair_key0 = word_key0[in_flight[SEND_LATENCY - 1]];
                pair_key1 = word_key1[in_flight[SEND_LATENCY - 1]];
                pair_value0 = word_value0[in_flight[SEND_LATENCY - 1]];
                pair_value1 = word_value1[in_flight[SEND_LATENCY - 1]];
            end else begin
                pair_live = 2'bxx;
                pair_last = 1'bx;
                pair_key0 = 24'hxxxxxx;
                pair_value0 = 32'hxxxxxxxx;
            end

            // receiver, with long and short stalls in the random pass
            if (full_rate) begin
                cout_ready = 1'b1;
            end else if ($urandom_range(99) < 10) begin
                cout_ready = ~cout_ready;
            end else if ($urandom_range(99) < 5) begin
                cout_ready = 1'b0;
            end
            for (int n = 3; n > 0; n--) ready_history[n] = ready_history[n - 1];
            ready_history[0] = cout_ready;
        end

        if (idle >= STALL_LIMIT) $display("stall: queue %0d take %0d room %0d reserved %0d wp %0d cp %0d rp %0d send %0d",
            dut.u_input.count, dut.take, dut.output_room, dut.u_output.reserved, dut.u_output.write_pointer,
            dut.u_output.commit_pointer, dut.u_output.read_pointer, send_next);
        if (idle >= STALL_LIMIT) fail($sformatf("no progress, %0d of %0d tiles done", open_tile, tile_count));
        cycles = last_done - start;
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        string words_path;
        string expect_path;
        int cycles;
        int limit;

        if (!$value$plusargs("words=%s", words_path)) words_path = "tests/cases/unit_compress_words.hex";
        if (!$value$plusargs("expect=%s", expect_path)) expect_path = "tests/cases/unit_compress_expect.hex";
        load(words_path, expect_path);
        $display("%0d words, %0d tiles", word_count, tile_count);

        pair_valid = 1'b0;
        cout_ready = 1'b0;
        room_previous = 1'b0;
        for (int n = 0; n < 4; n++) ready_history[n] = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // random gaps and random cout_ready
        run_pass(1'b0, cycles);
        $display("random pass: %0d tiles in %0d cycles", open_tile, cycles);

        // back-to-back words with cout_ready high
        run_pass(1'b1, cycles);
        limit = word_count + tile_count + RATE_SLACK;
        $display("full-rate pass: %0d words in %0d cycles, limit %0d", word_count, cycles, limit);
        if (cycles > limit) begin
            fail($sformatf("full-rate pass took %0d cycles, limit %0d", cycles, limit));
        end else begin
            passed++;
        end

        if (word_count == 0 || tile_count == 0) fail("no cases");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "compress unit test failed");
        $finish;
    end

endmodule
