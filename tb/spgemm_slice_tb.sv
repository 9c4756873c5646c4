// -----------------------------------------------------------------------------
// spgemm_slice_tb.sv
// Self-checking testbench of the slice partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module spgemm_slice_tb;

    // -------------------------------------------------------------------------
    // Sizes and bounds
    // -------------------------------------------------------------------------

    localparam int QUEUE_DEPTH    = 8;
    localparam int TILE_SLOTS     = 1024;
    localparam int MAX_WORDS      = 32768;
    localparam int MAX_TILES      = 256;
    localparam int MAX_ENTRIES    = 32768;
    localparam int MAX_PLAN       = 256;
    localparam int MAX_CUTS       = 4;
    localparam int STARTUP_CYCLES = 8;
    localparam int STALL_CYCLES   = 20000;
    localparam int DRAIN_CYCLES   = 64;
    localparam int PRINT_LIMIT    = 30;

    // The reset input and one stage behind it may still pass old outputs
    localparam int RESET_GRACE    = 3;

    // Compress takes two records per cycle for any key pattern
    localparam int COMPRESS_SLACK = 40;

    // Ready cycles a tile of one or two C entries may use once compress has
    // had time for all its records: one per entry, and the done pulse
    localparam int SHORT_TILE_READY = 4;

    // All-distinct keys leave two entries per word
    localparam int DISTINCT_SLACK = 4;

    // A pass slows to one record per cycle at worst
    localparam int PASS_SLACK     = 40;

    // Four slices at 1.3 products per cycle allow 4 x 1024 / 1.3 cycles a tile
    localparam int TILE_PERIOD_LIMIT = 3150;
    localparam int FULL_RECORDS      = 960;

    // Reset triggers
    localparam int CUT_AT_WORD    = 0;
    localparam int CUT_AFTER_LAST = 1;
    localparam int CUT_AFTER_COUT = 2;

    // Receiver ready patterns
    localparam int READY_HIGH     = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_PULSE    = 2;
    localparam int READY_STALL    = 3;
    localparam int READY_MIXED    = 4;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         bcast_valid;
    logic         bcast_last;
    logic [6:0]   bcast_tile;
    logic [11:0]  bcast_row;
    logic [31:0]  bcast_a_value;
    logic [1:0]   bcast_b_valid;
    logic [23:0]  bcast_b_col;
    logic [63:0]  bcast_b_value;
    logic         bcast_credit;
    logic         bcast_release;
    logic [1:0]   cout_valid;
    logic [47:0]  cout_key;
    logic [63:0]  cout_value;
    logic [6:0]   cout_tile;
    logic         cout_done;
    logic         cout_ready;
    logic         scan_en;
    logic         test_mode;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;

    spgemm_slice dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .bcast_valid   (bcast_valid),
        .bcast_last    (bcast_last),
        .bcast_tile    (bcast_tile),
        .bcast_row     (bcast_row),
        .bcast_a_value (bcast_a_value),
        .bcast_b_valid (bcast_b_valid),
        .bcast_b_col   (bcast_b_col),
        .bcast_b_value (bcast_b_value),
        .bcast_credit  (bcast_credit),
        .bcast_release (bcast_release),
        .cout_valid    (cout_valid),
        .cout_key      (cout_key),
        .cout_value    (cout_value),
        .cout_tile     (cout_tile),
        .cout_done     (cout_done),
        .cout_ready    (cout_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Case tiles
    // -------------------------------------------------------------------------

    logic [11:0]  word_row         [MAX_WORDS];
    logic [31:0]  word_a_value     [MAX_WORDS];
    logic [1:0]   word_b_valid     [MAX_WORDS];
    logic [23:0]  word_b_col       [MAX_WORDS];
    logic [63:0]  word_b_value     [MAX_WORDS];
    logic [23:0]  entry_key        [MAX_ENTRIES];
    logic [31:0]  entry_value      [MAX_ENTRIES];
    int           tile_first_word  [MAX_TILES];
    int           tile_word_count  [MAX_TILES];
    int           tile_first_entry [MAX_TILES];
    int           tile_entry_count [MAX_TILES];
    int           tile_records     [MAX_TILES];
    logic [6:0]   tile_number      [MAX_TILES];
    logic [143:0] raw_word         [MAX_WORDS];
    logic [63:0]  raw_entry        [MAX_ENTRIES];
    logic [31:0]  raw_count        [4];
    int           case_tiles;
    int           case_words;
    int           case_entries;
    int           expected_index   [bit [39:0]];

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------

    string        test_name;
    string        case_folder;
    int           seed;
    real          period_ns;
    int           plan_tile        [MAX_PLAN];
    logic [6:0]   plan_number      [MAX_PLAN];
    int           plan_count;
    int           gap_percent;
    int           gap_max;
    int           pause_max;
    int           credit_delay;
    int           ready_mode;
    int           receiver_room;
    int           drain_percent;
    bit           measure_period;
    int           cut_plan         [MAX_CUTS];
    int           cut_event        [MAX_CUTS];
    int           cut_offset       [MAX_CUTS];
    int           cut_length       [MAX_CUTS];
    int           cut_count;
    int           max_cycles;

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    int           cycle;
    int           fail_count;
    int           printed;
    bit           running;
    bit           finished;
    int           last_progress;

    // reset
    int           reset_age;
    int           reset_left;
    int           startup_left;
    int           cuts_done;
    int           checked_at_reset;

    // broadcast driver
    int           plan_pos;
    int           word_pos;
    int           words_sent;
    int           sent_now;
    int           sent_before;
    int           credits_returned;
    int           credits_usable;
    int           credit_arrival   [$];
    int           tiles_started;
    int           releases_seen;
    int           releases_usable;
    int           gap_left;
    int           pause_left;
    int           closed_tiles     [$];

    // C receiver, ready of the last two cycles
    bit           ready_prev;
    bit           ready_prev2;
    int           occupancy;
    int           last_ready_low;
    int           ready_high_total;
    int           ready_high_at    [];
    int           pulse_wait;
    int           stall_left;
    bit           stall_high;
    int           mixed_mode;
    int           mixed_left;
    int           open_tiles       [$];
    bit [31:0]    got_value        [bit [39:0]];
    int           got_count        [MAX_PLAN];

    // tile life, in cycles
    int           life_first_word  [MAX_PLAN];
    int           life_last_word   [MAX_PLAN];
    int           life_release     [MAX_PLAN];
    int           life_first_cout  [MAX_PLAN];
    int           life_last_cout   [MAX_PLAN];
    int           life_done        [MAX_PLAN];
    bit           life_cut         [MAX_PLAN];
    int           tiles_checked;
    int           entries_checked;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function automatic void fail(input string message);
        fail_count = fail_count + 1;
        if (printed < PRINT_LIMIT) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
            printed = printed + 1;
        end
    endfunction

    function automatic void finish_run();
        if (!finished) begin
            finished = 1'b1;
            if (credits_returned != words_sent) begin
                fail($sformatf("%0d credits returned for %0d words since the last reset", credits_returned, words_sent));
            end
            for (int p = 0; p < plan_count; p++) begin
                if (!life_cut[p] && life_done[p] < 0) begin
                    fail($sformatf("tile %0d was never completed", plan_number[p]));
                end
            end
            if (cut_count > 0 && (cuts_done < cut_count || tiles_checked == checked_at_reset)) begin
                fail($sformatf("%0d of %0d resets made, %0d tiles checked after the last",
                               cuts_done, cut_count, tiles_checked - checked_at_reset));
            end
            $display("summary test=%s tiles=%0d entries=%0d cycles=%0d failures=%0d",
                     test_name, tiles_checked, entries_checked, cycle, fail_count);
            if (fail_count == 0) begin
                $display("BENCH PASS");
            end
            else begin
                $display("BENCH FAIL %0d checks missed", fail_count);
            end
            $finish;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Case loading
    // -------------------------------------------------------------------------

    function automatic bit file_present(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // Appends the tiles of one slice case to the case tables
    function automatic void load_case(input string name);
        string words_path;
        string expect_path;
        string counts_path;
        int    word_total;
        int    entry_total;
        int    first_tile;
        int    records;
        int    t;
        int    number_tile [128];

        words_path  = {case_folder, "slice_", name, ".words.hex"};
        expect_path = {case_folder, "slice_", name, ".slice_expect.hex"};
        counts_path = {case_folder, "slice_", name, ".slice_counts.hex"};
        if (!file_present(words_path) || !file_present(expect_path) || !file_present(counts_path)) begin
            fail($sformatf("case files of slice_%s are missing", name));
            return;
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            raw_word[i] = '0;
        end
        for (int i = 0; i < MAX_ENTRIES; i++) begin
            raw_entry[i] = '0;
        end
        for (int i = 0; i < 4; i++) begin
            raw_count[i] = '0;
        end
        $readmemh(words_path, raw_word);
        $readmemh(expect_path, raw_entry);
        $readmemh(counts_path, raw_count);
        word_total  = int'(raw_word[0][31:0]);
        entry_total = int'(raw_entry[0][31:0]);
        if (word_total <= 0 || word_total >= MAX_WORDS - case_words
            || entry_total < 0 || entry_total >= MAX_ENTRIES - case_entries) begin
            fail($sformatf("slice_%s: %0d words and %0d entries do not fit the bench", name, word_total, entry_total));
            return;
        end

        // words, split into tiles at each last word
        for (int n = 0; n < 128; n++) begin
            number_tile[n] = -1;
        end
        first_tile = case_tiles;
        records    = 0;
        for (int i = 1; i <= word_total; i++) begin
            if (case_tiles >= MAX_TILES) begin
                fail($sformatf("slice_%s: more than %0d tiles", name, MAX_TILES));
                return;
            end
            if (raw_word[i][142] !== 1'b1) begin
                fail($sformatf("slice_%s: word %0d has no valid bit", name, i - 1));
            end
            if (tile_word_count[case_tiles] == 0) begin
                tile_first_word[case_tiles] = case_words;
                tile_number[case_tiles]     = raw_word[i][140:134];
                number_tile[raw_word[i][140:134]] = case_tiles;
            end
            else if (raw_word[i][140:134] != tile_number[case_tiles]) begin
                fail($sformatf("slice_%s: tile number changes inside a tile at word %0d", name, i - 1));
            end
            word_row[case_words]     = raw_word[i][133:122];
            word_a_value[case_words] = raw_word[i][121:90];
            word_b_valid[case_words] = raw_word[i][89:88];
            word_b_col[case_words]   = raw_word[i][87:64];
            word_b_value[case_words] = raw_word[i][63:0];
            records = records + int'(raw_word[i][88]) + int'(raw_word[i][89]);
            case_words = case_words + 1;
            tile_word_count[case_tiles] = tile_word_count[case_tiles] + 1;
            tile_records[case_tiles] = tile_records[case_tiles] + int'(raw_word[i][88]) + int'(raw_word[i][89]);
            if (raw_word[i][141]) begin
                case_tiles = case_tiles + 1;
            end
        end
        if (tile_word_count[case_tiles] != 0) begin
            fail($sformatf("slice_%s: the last tile has no last word", name));
            tile_word_count[case_tiles] = 0;
        end

        // expected entries, sorted by tile and key
        t = -1;
        for (int i = 1; i <= entry_total; i++) begin
            if (raw_entry[i][63] !== 1'b1) begin
                fail($sformatf("slice_%s: expected entry %0d is not marked as an entry", name, i - 1));
            end
            if (number_tile[raw_entry[i][62:56]] < 0) begin
                fail($sformatf("slice_%s: expected entry %0d names tile %0d, which has no words",
                               name, i - 1, raw_entry[i][62:56]));
            end
            else begin
                if (number_tile[raw_entry[i][62:56]] != t) begin
                    t = number_tile[raw_entry[i][62:56]];
                    if (tile_entry_count[t] != 0) begin
                        fail($sformatf("slice_%s: entries of tile %0d are not together", name, raw_entry[i][62:56]));
                    end
                    tile_first_entry[t] = case_entries;
                end
                entry_key[case_entries]   = raw_entry[i][55:32];
                entry_value[case_entries] = raw_entry[i][31:0];
                tile_entry_count[t] = tile_entry_count[t] + 1;
                case_entries = case_entries + 1;
            end
        end
        for (int i = first_tile; i < case_tiles; i++) begin
            if (tile_entry_count[i] == 0) begin
                tile_first_entry[i] = case_entries;
            end
        end

        // counts
        if (raw_count[0] != 32'(case_tiles - first_tile) || raw_count[1] != 32'(word_total)
            || raw_count[2] != 32'(records) || raw_count[3] != 32'(entry_total)) begin
            fail($sformatf("slice_%s: counts file gives %0d tiles %0d words %0d records %0d entries, files hold %0d %0d %0d %0d",
                           name, raw_count[0], raw_count[1], raw_count[2], raw_count[3],
                           case_tiles - first_tile, word_total, records, entry_total));
        end
        $display("note: slice_%s holds %0d tiles, %0d words, %0d records, %0d entries",
                 name, case_tiles - first_tile, word_total, records, entry_total);
    endfunction

    // Tiles built from the first case tile with records: one with no valid
    // entry, and one for each lane with a single record whose key is alone in
    // that tile, so its C value is the product itself.
    function automatic void add_sparse_tiles(input int empty_words);
        int count [bit [23:0]];
        int w;
        int lane;
        int source;
        bit [23:0] key;

        source = case_tiles;
        for (int t = case_tiles - 1; t >= 0; t--) begin
            if (tile_records[t] >= 2) begin
                source = t;
            end
        end

        if (source >= case_tiles || case_tiles + 3 > MAX_TILES) begin
            fail($sformatf("no case tile %0d to build sparse tiles from", source));
            return;
        end

        // no valid entry
        tile_first_word[case_tiles]  = case_words;
        tile_word_count[case_tiles]  = 0;
        tile_first_entry[case_tiles] = case_entries;
        tile_entry_count[case_tiles] = 0;
        for (int i = 0; i < empty_words && i < tile_word_count[source]; i++) begin
            w = tile_first_word[source] + i;
            copy_word(w, 2'b00);
            tile_word_count[case_tiles] = tile_word_count[case_tiles] + 1;
        end
        case_tiles = case_tiles + 1;

        // one record, in lane 0 and then in lane 1
        for (int i = 0; i < tile_word_count[source]; i++) begin
            w = tile_first_word[source] + i;
            for (int j = 0; j < 2; j++) begin
                if (word_b_valid[w][j]) begin
                    key = {word_row[w], word_b_col[w][12 * j +: 12]};
                    count[key] = count.exists(key) ? count[key] + 1 : 1;
                end
            end
        end
        lane = 0;
        for (int i = 0; i < tile_word_count[source] && lane < 2; i++) begin
            w = tile_first_word[source] + i;
            if (word_b_valid[w][lane]) begin
                key = {word_row[w], word_b_col[w][12 * lane +: 12]};
                if (count[key] == 1) begin
                    for (int e = 0; e < tile_entry_count[source]; e++) begin
                        if (entry_key[tile_first_entry[source] + e] == key && lane < 2) begin
                            tile_first_word[case_tiles]  = case_words;
                            tile_word_count[case_tiles]  = 1;
                            tile_first_entry[case_tiles] = case_entries;
                            tile_entry_count[case_tiles] = 1;
                            copy_word(w, lane == 0 ? 2'b01 : 2'b10);
                            entry_key[case_entries]   = key;
                            entry_value[case_entries] = entry_value[tile_first_entry[source] + e];
                            case_entries = case_entries + 1;
                            case_tiles   = case_tiles + 1;
                            lane = lane + 1;
                        end
                    end
                end
            end
        end
        if (lane < 2) begin
            fail($sformatf("case tile %0d has no lone key for a one-record tile", source));
        end
    endfunction

    function automatic void copy_word(input int w, input logic [1:0] valid);
        word_row[case_words]     = word_row[w];
        word_a_value[case_words] = word_a_value[w];
        word_b_valid[case_words] = valid;
        word_b_col[case_words]   = word_b_col[w];
        word_b_value[case_words] = word_b_value[w];
        case_words = case_words + 1;
    endfunction

    function automatic void index_expected();
        for (int t = 0; t < case_tiles; t++) begin
            tile_records[t] = 0;
            for (int w = 0; w < tile_word_count[t]; w++) begin
                tile_records[t] += int'(word_b_valid[tile_first_word[t] + w][0]);
                tile_records[t] += int'(word_b_valid[tile_first_word[t] + w][1]);
            end
            for (int e = 0; e < tile_entry_count[t]; e++) begin
                bit [39:0] slot;
                slot = {t[15:0], entry_key[tile_first_entry[t] + e]};
                if (expected_index.exists(slot)) begin
                    fail($sformatf("case tile %0d lists key %06h twice", t, entry_key[tile_first_entry[t] + e]));
                end
                expected_index[slot] = tile_first_entry[t] + e;
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Run set-up
    // -------------------------------------------------------------------------

    // Tiles are renumbered in send order, so one case tile can be sent twice
    function automatic void plan_tiles(input int first, input int count, input int number_base);
        for (int p = 0; p < count; p++) begin
            if (first + p >= case_tiles || plan_count >= MAX_PLAN) begin
                fail($sformatf("test '%s' plans tile %0d of %0d", test_name, first + p, case_tiles));
                return;
            end
            plan_tile[plan_count]   = first + p;
            plan_number[plan_count] = 7'(number_base + plan_count);
            plan_count = plan_count + 1;
        end
    endfunction

    function automatic void plan_cycle(input int count, input int number_base);
        for (int p = 0; p < count; p++) begin
            if (case_tiles == 0 || plan_count >= MAX_PLAN) begin
                fail($sformatf("test '%s' cannot plan %0d tiles", test_name, count));
                return;
            end
            plan_tile[plan_count]   = p % case_tiles;
            plan_number[plan_count] = 7'(number_base + plan_count);
            plan_count = plan_count + 1;
        end
    endfunction

    function automatic void add_cut(input int plan, input int event_kind, input int offset, input int length);
        cut_plan[cut_count]   = plan;
        cut_event[cut_count]  = event_kind;
        cut_offset[cut_count] = offset;
        cut_length[cut_count] = length;
        cut_count = cut_count + 1;
    endfunction

    function automatic void configure();
        gap_percent    = 0;
        gap_max        = 1;
        pause_max      = 0;
        credit_delay   = 0;
        ready_mode     = READY_HIGH;
        receiver_room  = 16;
        drain_percent  = 100;
        measure_period = 1'b0;
        cut_count      = 0;
        plan_count     = 0;
        max_cycles     = 200000;

        case (test_name)
            "directed": begin
                load_case("small");
                plan_tiles(0, case_tiles, 0);
            end
            "random": begin
                load_case("from_random_1");
                load_case("from_split");
                gap_percent = 20;
                gap_max     = 6;
                pause_max   = 12;
                plan_tiles(0, case_tiles, 123);
            end
            "equal": begin
                load_case("equal_keys");
                ready_mode = READY_RANDOM;
                plan_tiles(0, case_tiles, 5);
            end
            "bucket": begin
                load_case("one_bucket");
                gap_percent = 5;
                gap_max     = 3;
                plan_tiles(0, case_tiles, 17);
            end
            "conflict": begin
                load_case("bank_conflict");
                load_case("dense");
                plan_tiles(0, case_tiles, 33);
            end
            "runs": begin
                load_case("from_runs");
                load_case("from_window");
                gap_percent  = 10;
                gap_max      = 2;
                credit_delay = 3;
                plan_tiles(0, case_tiles, 64);
            end
            "fp": begin
                load_case("from_fp");
                load_case("cancel");
                ready_mode    = READY_RANDOM;
                receiver_room = 6;
                drain_percent = 70;
                plan_tiles(0, case_tiles, 80);
            end
            "sparse": begin
                load_case("edges");
                add_sparse_tiles(7);
                pause_max = 30;
                plan_tiles(0, case_tiles, 96);
            end
            "reset": begin
                load_case("from_random_1");
                ready_mode    = READY_RANDOM;
                receiver_room = 8;
                drain_percent = 80;
                plan_cycle(8, 100);
                add_cut(0, CUT_AT_WORD, 200, 5);
                add_cut(2, CUT_AFTER_LAST, 700, 16);
                add_cut(4, CUT_AFTER_COUT, 40, 6);
            end
            "ready": begin
                load_case("from_split");
                load_case("small");
                load_case("long_runs");
                ready_mode    = READY_MIXED;
                receiver_room = 5;
                drain_percent = 50;
                gap_percent   = 10;
                gap_max       = 4;
                credit_delay  = 1;
                plan_tiles(0, case_tiles, 0);
            end
            "pulse": begin
                load_case("from_random_1");
                ready_mode    = READY_PULSE;
                receiver_room = 3;
                drain_percent = 60;
                credit_delay  = 2;
                gap_percent   = 30;
                gap_max       = 2;
                plan_tiles(0, case_tiles, 60);
            end
            "throughput": begin
                load_case("from_random_1");
                measure_period = 1'b1;
                plan_tiles(0, 3, 40);
                plan_tiles(0, 3, 40);
            end
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
            end
        endcase

        if (plan_count == 0) begin
            fail($sformatf("test '%s' has no tiles to send", test_name));
        end
        ready_high_at = new[max_cycles + 2];
        index_expected();
    endfunction

    // -------------------------------------------------------------------------
    // Clock
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        period_ns = 1.0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // -------------------------------------------------------------------------
    // Start
    // -------------------------------------------------------------------------

    initial begin
        rst_n          = 1'b0;
        bcast_valid    = 1'b0;
        bcast_last     = 1'b0;
        bcast_tile     = 7'd0;
        bcast_row      = 12'd0;
        bcast_a_value  = 32'd0;
        bcast_b_valid  = 2'b00;
        bcast_b_col    = 24'd0;
        bcast_b_value  = 64'd0;
        cout_ready     = 1'b0;
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = 4'd0;

        cycle          = 0;
        ready_high_total = 0;
        fail_count     = 0;
        printed        = 0;
        finished       = 1'b0;
        running        = 1'b0;
        last_progress  = 0;
        cuts_done      = 0;
        checked_at_reset = 0;
        tiles_checked  = 0;
        entries_checked = 0;
        case_tiles     = 0;
        case_words     = 0;
        case_entries   = 0;
        mixed_mode     = READY_HIGH;
        mixed_left     = 0;
        pulse_wait     = 0;
        stall_left     = 0;
        stall_high     = 1'b1;
        for (int t = 0; t < MAX_TILES; t++) begin
            tile_first_word[t]  = 0;
            tile_word_count[t]  = 0;
            tile_first_entry[t] = 0;
            tile_entry_count[t] = 0;
            tile_records[t]     = 0;
            tile_number[t]      = 7'd0;
        end
        for (int p = 0; p < MAX_PLAN; p++) begin
            plan_tile[p]       = 0;
            plan_number[p]     = 7'd0;
            life_first_word[p] = -1;
            life_last_word[p]  = -1;
            life_release[p]    = -1;
            life_first_cout[p] = -1;
            life_last_cout[p]  = -1;
            life_done[p]       = -1;
            life_cut[p]        = 1'b0;
            got_count[p]       = 0;
        end
        clear_state();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "directed";
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        configure();

        plan_pos = 0;
        word_pos = 0;
        start_reset(16);
        running = 1'b1;
    end

    // Global watchdog in time, in case the clock itself stops
    initial begin
        #(1.0e6);
        fail("watchdog: simulation time limit reached");
        finish_run();
    end

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function automatic void clear_state();
        words_sent       = 0;
        sent_now         = 0;
        sent_before      = 0;
        credits_returned = 0;
        credits_usable   = 0;
        credit_arrival.delete();
        tiles_started    = 0;
        releases_seen    = 0;
        releases_usable  = 0;
        gap_left         = 0;
        pause_left       = 0;
        closed_tiles.delete();
        ready_prev       = 1'b0;
        ready_prev2      = 1'b0;
        occupancy        = 0;
        last_ready_low   = cycle;
        open_tiles.delete();
        got_value.delete();
        reset_age        = 0;
        reset_left       = 0;
        startup_left     = 0;
    endfunction

    function automatic void start_reset(input int length);
        if (cuts_done > 0 && tiles_checked == checked_at_reset) begin
            fail("no tile was checked between two resets");
        end
        checked_at_reset = tiles_checked;
        // Tiles in flight are lost with the reset
        foreach (open_tiles[i]) begin
            life_cut[open_tiles[i]] = 1'b1;
        end
        if (word_pos != 0) begin
            life_cut[plan_pos] = 1'b1;
            plan_pos = plan_pos + 1;
            word_pos = 0;
        end
        clear_state();
        reset_left    = length;
        rst_n         = 1'b0;
        bcast_valid   = 1'b0;
        cout_ready    = 1'b0;
        last_progress = cycle;
    endfunction

    function automatic void check_cuts();
        int p;
        if (cuts_done >= cut_count) begin
            return;
        end
        p = cut_plan[cuts_done];
        case (cut_event[cuts_done])
            CUT_AT_WORD: begin
                if (plan_pos == p && word_pos == cut_offset[cuts_done]) begin
                    $display("note cycle %0d: reset for %0d cycles at word %0d of tile %0d",
                             cycle, cut_length[cuts_done], word_pos, plan_number[p]);
                    start_reset(cut_length[cuts_done]);
                    cuts_done = cuts_done + 1;
                end
            end
            CUT_AFTER_LAST: begin
                if (life_last_word[p] >= 0 && cycle == life_last_word[p] + cut_offset[cuts_done]) begin
                    $display("note cycle %0d: reset for %0d cycles, %0d cycles after the last word of tile %0d",
                             cycle, cut_length[cuts_done], cut_offset[cuts_done], plan_number[p]);
                    start_reset(cut_length[cuts_done]);
                    cuts_done = cuts_done + 1;
                end
            end
            default: begin
                if (life_first_cout[p] >= 0 && cycle == life_first_cout[p] + cut_offset[cuts_done]) begin
                    $display("note cycle %0d: reset for %0d cycles, %0d cycles after the first C word of tile %0d",
                             cycle, cut_length[cuts_done], cut_offset[cuts_done], plan_number[p]);
                    start_reset(cut_length[cuts_done]);
                    cuts_done = cuts_done + 1;
                end
            end
        endcase
    endfunction

    function automatic void reset_cycle();
        if (reset_age >= RESET_GRACE) begin
            if (bcast_credit !== 1'b0) begin
                fail("bcast_credit during reset");
            end
            if (bcast_release !== 1'b0) begin
                fail("bcast_release during reset");
            end
            if (cout_valid !== 2'b00) begin
                fail($sformatf("cout_valid %b during reset", cout_valid));
            end
            if (cout_done !== 1'b0) begin
                fail("cout_done during reset");
            end
        end
        reset_age  = reset_age + 1;
        reset_left = reset_left - 1;
        if (reset_left <= 0) begin
            rst_n        = 1'b1;
            startup_left = STARTUP_CYCLES;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Broadcast driver
    // -------------------------------------------------------------------------

    function automatic void drive_idle_word();
        bcast_valid   = 1'b0;
        bcast_last    = 1'($urandom);
        bcast_tile    = 7'($urandom);
        bcast_row     = 12'($urandom);
        bcast_a_value = $urandom;
        bcast_b_valid = 2'($urandom);
        bcast_b_col   = 24'($urandom);
        bcast_b_value = {$urandom, $urandom};
    endfunction

    function automatic void drive_broadcast();
        bit send;
        int t;
        int w;

        // credits and releases seen up to the previous cycle
        while (credit_arrival.size() > 0 && credit_arrival[0] + credit_delay < cycle) begin
            void'(credit_arrival.pop_front());
            credits_usable = credits_usable + 1;
        end
        send = 1'b0;
        if (startup_left > 0) begin
            startup_left = startup_left - 1;
        end
        else if (plan_pos < plan_count) begin
            if (word_pos == 0) begin
                if (pause_left > 0) begin
                    pause_left = pause_left - 1;
                end
                else if (releases_usable >= tiles_started && words_sent - credits_usable < QUEUE_DEPTH) begin
                    send = 1'b1;
                end
            end
            else if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end
            else if (words_sent - credits_usable < QUEUE_DEPTH) begin
                send = 1'b1;
            end
        end
        releases_usable = releases_seen;

        sent_before = sent_now;
        sent_now    = 0;
        if (!send) begin
            drive_idle_word();
            return;
        end

        t = plan_tile[plan_pos];
        w = tile_first_word[t] + word_pos;
        bcast_valid   = 1'b1;
        bcast_last    = (word_pos == tile_word_count[t] - 1);
        bcast_tile    = plan_number[plan_pos];
        bcast_row     = word_row[w];
        bcast_a_value = word_a_value[w];
        bcast_b_valid = word_b_valid[w];
        bcast_b_col   = word_b_col[w];
        bcast_b_value = word_b_value[w];
        words_sent    = words_sent + 1;
        sent_now      = 1;
        last_progress = cycle;

        if (word_pos == 0) begin
            life_first_word[plan_pos] = cycle;
            tiles_started = tiles_started + 1;
            open_tiles.push_back(plan_pos);
        end

        if (word_pos == tile_word_count[t] - 1) begin
            life_last_word[plan_pos] = cycle;
            closed_tiles.push_back(plan_pos);
            plan_pos   = plan_pos + 1;
            word_pos   = 0;
            pause_left = (pause_max > 0) ? int'($urandom_range(pause_max, 0)) : 0;
        end
        else begin
            word_pos = word_pos + 1;
            if (gap_percent > 0 && int'($urandom_range(99, 0)) < gap_percent) begin
                gap_left = int'($urandom_range(gap_max, 1));
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Slice outputs
    // -------------------------------------------------------------------------

    function automatic int find_open(input logic [6:0] number);
        foreach (open_tiles[i]) begin
            if (plan_number[open_tiles[i]] == number && life_first_word[open_tiles[i]] < cycle) begin
                return open_tiles[i];
            end
        end
        return -1;
    endfunction

    function automatic void take_entry(input int p, input logic [23:0] key, input logic [31:0] value);
        int t;
        bit [39:0] slot;
        bit [39:0] expect_slot;
        t = plan_tile[p];
        slot = {p[15:0], key};
        expect_slot = {t[15:0], key};
        got_count[p] = got_count[p] + 1;
        if (got_value.exists(slot)) begin
            fail($sformatf("tile %0d: key %06h given twice (values %08h and %08h)",
                           plan_number[p], key, got_value[slot], value));
            return;
        end
        got_value[slot] = value;
        if (!expected_index.exists(expect_slot)) begin
            fail($sformatf("tile %0d: key %06h value %08h is not expected", plan_number[p], key, value));
        end
        else if (entry_value[expected_index[expect_slot]] !== value) begin
            fail($sformatf("tile %0d: key %06h expected %08h got %08h",
                           plan_number[p], key, entry_value[expected_index[expect_slot]], value));
        end
    endfunction

    function automatic void close_tile(input int p);
        int t;
        int missing;
        int compress_cycles;
        int compress_limit;
        int span;
        int span_limit;
        int deadline;
        int ready_cycles;
        bit [39:0] slot;

        t = plan_tile[p];
        missing = 0;
        for (int e = 0; e < tile_entry_count[t]; e++) begin
            slot = {p[15:0], entry_key[tile_first_entry[t] + e]};
            if (!got_value.exists(slot)) begin
                missing = missing + 1;
                if (missing <= 4) begin
                    fail($sformatf("tile %0d: key %06h expected %08h, missing at cout_done",
                                   plan_number[p], entry_key[tile_first_entry[t] + e],
                                   entry_value[tile_first_entry[t] + e]));
                end
            end
            else begin
                got_value.delete(slot);
            end
        end
        if (missing > 4) begin
            fail($sformatf("tile %0d: %0d of %0d entries missing", plan_number[p], missing, tile_entry_count[t]));
        end
        if (got_count[p] != tile_entry_count[t]) begin
            fail($sformatf("tile %0d: %0d entries received, %0d expected",
                           plan_number[p], got_count[p], tile_entry_count[t]));
        end
        tiles_checked   = tiles_checked + 1;
        entries_checked = entries_checked + tile_entry_count[t];
        $display("note cycle %0d: tile %0d checked, %0d records, %0d entries, first word %0d, release %0d",
                 cycle, plan_number[p], tile_records[t], tile_entry_count[t], life_first_word[p], life_release[p]);

        // compress rate, only while the receiver was ready throughout
        if (life_release[p] >= 0 && last_ready_low < life_release[p] - 2) begin
            compress_cycles = cycle - life_release[p];
            compress_limit  = tile_records[t] / 2 + COMPRESS_SLACK;
            if (compress_cycles > compress_limit) begin
                fail($sformatf("tile %0d: compress of %0d records took %0d cycles from bcast_release to cout_done, limit %0d",
                               plan_number[p], tile_records[t], compress_cycles, compress_limit));
            end
        end
        if (tile_records[t] >= 2 && tile_records[t] == tile_entry_count[t]
            && life_first_cout[p] >= 0 && last_ready_low < life_first_cout[p] - 2) begin
            span       = life_last_cout[p] - life_first_cout[p] + 1;
            span_limit = (tile_records[t] + 1) / 2 + DISTINCT_SLACK;
            if (span > span_limit) begin
                fail($sformatf("tile %0d: %0d distinct keys left over %0d cycles, limit %0d",
                               plan_number[p], tile_records[t], span, span_limit));
            end
        end

        // A slow receiver holds back no record of a tile with one or two C
        // entries, which then waits only for a ready cycle per entry
        if (tile_entry_count[t] <= 2 && life_release[p] >= 0
            && (p == 0 || life_cut[p - 1] || (life_done[p - 1] >= 0 && life_done[p - 1] < life_release[p]))) begin
            deadline = life_release[p] + tile_records[t] / 2 + COMPRESS_SLACK;
            if (deadline < cycle) begin
                ready_cycles = ready_high_total - ready_high_at[deadline];
                if (ready_cycles > tile_entry_count[t] + SHORT_TILE_READY) begin
                    fail($sformatf("tile %0d: %0d records, %0d entries, %0d ready cycles between cycle %0d and cout_done, limit %0d",
                                   plan_number[p], tile_records[t], tile_entry_count[t], ready_cycles, deadline,
                                   tile_entry_count[t] + SHORT_TILE_READY));
                end
            end
        end
        life_done[p] = cycle;
    endfunction

    function automatic void check_release_time(input int p);
        int pass_start;
        int pass_limit;
        pass_start = life_last_word[p];
        if (p > 0 && !life_cut[p - 1] && life_done[p - 1] > pass_start) begin
            pass_start = life_done[p - 1];
        end
        pass_limit = 4 * (TILE_SLOTS + PASS_SLACK);
        if (cycle - pass_start > pass_limit) begin
            fail($sformatf("tile %0d: bcast_release %0d cycles after formation and the previous compress, limit %0d",
                           plan_number[p], cycle - pass_start, pass_limit));
        end
    endfunction

    function automatic void observe_outputs();
        int p;

        // credits
        if (bcast_credit === 1'b1) begin
            credits_returned = credits_returned + 1;
            credit_arrival.push_back(cycle);
            last_progress = cycle;
            if (credits_returned > words_sent - sent_now - sent_before) begin
                fail($sformatf("bcast_credit number %0d with only %0d words taken",
                               credits_returned, words_sent - sent_now - sent_before));
            end
        end
        else if (bcast_credit !== 1'b0) begin
            fail("bcast_credit unknown");
        end

        // release
        if (bcast_release === 1'b1) begin
            last_progress = cycle;
            if (closed_tiles.size() == 0 || life_last_word[closed_tiles[0]] >= cycle) begin
                fail("bcast_release with no tile whose last word was sent");
            end
            else begin
                p = closed_tiles.pop_front();
                life_release[p] = cycle;
                releases_seen   = releases_seen + 1;
                check_release_time(p);
            end
        end
        else if (bcast_release !== 1'b0) begin
            fail("bcast_release unknown");
        end

        // C words
        if (cout_valid !== 2'b00) begin
            last_progress = cycle;
            if ($isunknown(cout_valid)) begin
                fail("cout_valid unknown");
            end
            else if (!ready_prev2) begin
                fail($sformatf("C word (valid %b, tile %0d) without cout_ready two cycles before",
                               cout_valid, cout_tile));
            end
            occupancy = occupancy + 1;
            if (occupancy > receiver_room) begin
                fail($sformatf("receiver holds %0d words, room for %0d", occupancy, receiver_room));
            end
            p = find_open(cout_tile);
            if (p < 0) begin
                fail($sformatf("C word for tile %0d, which is not open (key %06h value %08h)",
                               cout_tile, cout_key[23:0], cout_value[31:0]));
            end
            else begin
                if (life_first_cout[p] < 0) begin
                    life_first_cout[p] = cycle;
                end
                life_last_cout[p] = cycle;
                if (cout_valid[0]) begin
                    take_entry(p, cout_key[23:0], cout_value[31:0]);
                end
                if (cout_valid[1]) begin
                    take_entry(p, cout_key[47:24], cout_value[63:32]);
                end
            end
        end

        // tile done
        if (cout_done === 1'b1) begin
            last_progress = cycle;
            if (open_tiles.size() == 0) begin
                fail("cout_done with no open tile");
            end
            else begin
                p = open_tiles[0];
                if (life_last_word[p] < 0 || life_last_word[p] >= cycle) begin
                    fail($sformatf("cout_done for tile %0d before its last word was sent", plan_number[p]));
                end
                else begin
                    if (cout_valid !== 2'b00 && cout_tile == plan_number[p]) begin
                        fail($sformatf("cout_done for tile %0d in the cycle of one of its C words", plan_number[p]));
                    end
                    void'(open_tiles.pop_front());
                    close_tile(p);
                end
            end
        end
        else if (cout_done !== 1'b0) begin
            fail("cout_done unknown");
        end
    endfunction

    // -------------------------------------------------------------------------
    // C receiver
    // -------------------------------------------------------------------------

    function automatic bit ready_wanted(input int mode);
        bit want;
        case (mode)
            READY_HIGH: begin
                want = 1'b1;
            end
            READY_RANDOM: begin
                want = ($urandom_range(99, 0) < 60);
            end
            READY_PULSE: begin
                // one-cycle pulses with gaps of one to six cycles
                if (pulse_wait > 0) begin
                    pulse_wait = pulse_wait - 1;
                    want = 1'b0;
                end
                else begin
                    pulse_wait = int'($urandom_range(6, 1));
                    want = 1'b1;
                end
            end
            default: begin
                if (stall_left <= 0) begin
                    stall_high = ~stall_high;
                    stall_left = stall_high ? int'($urandom_range(300, 20)) : int'($urandom_range(200, 1));
                end
                stall_left = stall_left - 1;
                want = stall_high;
            end
        endcase
        return want;
    endfunction

    function automatic void drive_ready();
        int mode;

        if (occupancy > 0 && int'($urandom_range(99, 0)) < drain_percent) begin
            occupancy = occupancy - 1;
        end

        mode = ready_mode;
        if (ready_mode == READY_MIXED) begin
            if (mixed_left <= 0) begin
                mixed_mode = int'($urandom_range(READY_STALL, READY_HIGH));
                mixed_left = int'($urandom_range(400, 50));
            end
            mixed_left = mixed_left - 1;
            mode = mixed_mode;
        end

        ready_prev2 = ready_prev;
        ready_prev  = ready_wanted(mode) && (receiver_room - occupancy >= 3);
        cout_ready  = ready_prev;
        if (!ready_prev) begin
            last_ready_low = cycle;
        end
        else begin
            ready_high_total = ready_high_total + 1;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle
    // -------------------------------------------------------------------------

    // Inputs change on the falling edge, so the value driven here is the one
    // the slice registers at the next rising edge and the outputs read here
    // are those of the same cycle.
    always @(negedge clk) begin
        if (running && !finished) begin
            cycle = cycle + 1;
            if (cycle > max_cycles) begin
                fail($sformatf("watchdog: %0d cycles, tile %0d of %0d being sent, %0d open",
                               cycle, plan_pos, plan_count, open_tiles.size()));
                finish_run();
            end
            ready_high_at[cycle - 1] = ready_high_total;
            if (!rst_n) begin
                reset_cycle();
            end
            else begin
                check_cuts();
                if (!rst_n) begin
                    reset_cycle();
                end
                else begin
                    drive_broadcast();
                    observe_outputs();
                    drive_ready();
                    if (cycle - last_progress > STALL_CYCLES) begin
                        fail($sformatf("watchdog: no activity for %0d cycles, tile %0d of %0d being sent, %0d open, %0d unreleased",
                                       STALL_CYCLES, plan_pos, plan_count, open_tiles.size(), closed_tiles.size()));
                        finish_run();
                    end
                    if (plan_pos >= plan_count && open_tiles.size() == 0 && closed_tiles.size() == 0
                        && cycle - last_progress > DRAIN_CYCLES) begin
                        report_figures();
                        finish_run();
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Figures
    // -------------------------------------------------------------------------

    function automatic void report_figures();
        int total;
        int count;
        int period;
        if (!measure_period) begin
            return;
        end
        // The first tile waits for no compress, so the figure leaves it out.
        // Tiles with a few slots outside the column window still count as full.
        total = 0;
        count = 0;
        for (int p = 0; p < plan_count; p++) begin
            if (!life_cut[p] && life_release[p] >= 0 && life_first_word[p] >= 0) begin
                period = life_release[p] - life_first_word[p];
                $display("tile %0d: %0d records, first word %0d, last word %0d, release %0d, first C word %0d, done %0d",
                         plan_number[p], tile_records[plan_tile[p]], life_first_word[p], life_last_word[p],
                         life_release[p], life_first_cout[p], life_done[p]);
                if (tile_records[plan_tile[p]] >= FULL_RECORDS && period > TILE_PERIOD_LIMIT) begin
                    fail($sformatf("tile %0d: %0d cycles from first word to bcast_release, limit %0d",
                                   plan_number[p], period, TILE_PERIOD_LIMIT));
                end
                if (p > 0 && tile_records[plan_tile[p]] >= FULL_RECORDS) begin
                    total = total + period;
                    count = count + 1;
                end
            end
        end
        if (count == 0) begin
            fail("no tile period measured");
        end
        else begin
            $display("FIGURE slice_tile_cycles %0d", (total + count / 2) / count);
        end
    endfunction

endmodule
