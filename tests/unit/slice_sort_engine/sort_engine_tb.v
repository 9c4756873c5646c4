// -----------------------------------------------------------------------------
// sort_engine_tb.v
// Radix pass engine testbench with a formation driver
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sort_engine_tb;

    parameter MAX_RECORDS = 32768;
    parameter DEPTH       = 10;
    parameter TIMEOUT     = 200000;

    reg clk;
    reg rst_n;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Stimulus: {tile end, valid, key} per entry
    reg  [25:0] entries [0:MAX_RECORDS-1];
    reg  [31:0] settings [0:3];
    integer     entry_total;
    integer     tile_total;
    integer     gap_percent;
    integer     room_percent;
    integer     seed;
    integer     cycle;
    integer     errors;
    integer     output_file;

    initial begin
        $readmemh("entries.hex", entries);
        $readmemh("settings.hex", settings);
        entry_total = settings[0];
        tile_total = settings[1];
        gap_percent = settings[2];
        room_percent = settings[3];
        seed = 5;
        cycle = 0;
        errors = 0;
        output_file = $fopen("pairs.txt", "w");
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
    end

    // Engine and memories
    wire         form_enable;
    wire         room;
    wire         release_pulse;
    reg          pair_room;
    wire         lane_compress;
    wire [1:0]   lane_live;
    wire         lane_last;
    wire [55:0]  lane_record0;
    wire [55:0]  lane_record1;
    wire [6:0]   lane_tile;
    wire [7:0]   read_address;
    wire [3:0]   read_enable_a;
    wire [3:0]   read_enable_b;
    wire [255:0] read_data_a;
    wire [255:0] read_data_b;
    wire [3:0]   write_a;
    wire [3:0]   write_b;
    wire [31:0]  write_address;
    wire [223:0] write_record;

    wire         form_issue;
    reg          form_done;
    reg  [10:0]  form_count;
    reg  [6:0]   form_tile;
    reg  [1:0]   histogram_valid;
    reg  [5:0]   histogram_digit0;
    reg  [5:0]   histogram_digit1;
    reg          step [1:4];
    reg  [1:0]   valid [1:4];
    reg  [23:0]  key0 [1:4];
    reg  [23:0]  key1 [1:4];
    reg  [31:0]  value0 [1:4];
    reg  [31:0]  value1 [1:4];
    reg  [9:0]   position0 [1:4];
    reg  [9:0]   position1 [1:4];

    slice_sort_engine #(
        .DEPTH (DEPTH)
    ) u_engine (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (1'b0),
        .form_enable           (form_enable),
        .room                  (room),
        .form_issue            (form_issue),
        .form_done             (form_done),
        .form_count            (form_count),
        .form_tile             (form_tile),
        .form_histogram_valid  (histogram_valid),
        .form_histogram_digit0 (histogram_digit0),
        .form_histogram_digit1 (histogram_digit1),
        .form_step             (step[4]),
        .form_valid            (valid[4]),
        .form_key0             (key0[4]),
        .form_key1             (key1[4]),
        .form_value0           (value0[4]),
        .form_value1           (value1[4]),
        .form_position0        (position0[4]),
        .form_position1        (position1[4]),
        .release_pulse         (release_pulse),
        .pair_room             (pair_room),
        .lane_compress         (lane_compress),
        .lane_live             (lane_live),
        .lane_last             (lane_last),
        .lane_record0          (lane_record0),
        .lane_record1          (lane_record1),
        .lane_tile             (lane_tile),
        .read_address          (read_address),
        .read_enable_a         (read_enable_a),
        .read_enable_b         (read_enable_b),
        .read_data_a           (read_data_a),
        .read_data_b           (read_data_b),
        .write_a               (write_a),
        .write_b               (write_b),
        .write_address         (write_address),
        .write_record          (write_record)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_memory
            sram_256x64 u_ram_a (
                .clk        (clk),
                .enable     (read_enable_a[k] | write_a[k]),
                .write      (write_a[k]),
                .address    (write_a[k] ? write_address[8*k +: 8] : read_address),
                .write_data ({8'd0, write_record[56*k +: 56]}),
                .read_data  (read_data_a[64*k +: 64])
            );

            sram_256x64 u_ram_b (
                .clk        (clk),
                .enable     (read_enable_b[k] | write_b[k]),
                .write      (write_b[k]),
                .address    (write_b[k] ? write_address[8*k +: 8] : read_address),
                .write_data ({8'd0, write_record[56*k +: 56]}),
                .read_data  (read_data_b[64*k +: 64])
            );
        end
    endgenerate

    // Formation driver with the formation unit's timing: histogram feed one
    // cycle and records four cycles after the issue
    integer index;
    integer tile_number;
    integer record_count;
    reg     tile_open;
    reg     available;

    wire [25:0] first = entries[index];
    wire [25:0] second = entries[index + 1];
    wire        pair_ends = first[25] | second[25];
    wire        take_second = ~first[25];

    assign form_issue = form_enable & room & available & tile_open & (index < entry_total) & ~form_done;

    integer s;

    always @(posedge clk) begin
        if (!rst_n) begin
            index = 0;
            tile_number = 0;
            record_count = 0;
            tile_open <= 1'b1;
            available <= 1'b0;
            form_done <= 1'b0;
            histogram_valid <= 2'b00;
            for (s = 1; s <= 4; s = s + 1) begin
                step[s] <= 1'b0;
                valid[s] <= 2'b00;
            end
        end else begin
            cycle = cycle + 1;
            available <= (({$random(seed)} % 100) >= gap_percent);
            form_done <= 1'b0;
            for (s = 2; s <= 4; s = s + 1) begin
                step[s] <= step[s-1];
                valid[s] <= valid[s-1];
                key0[s] <= key0[s-1];
                key1[s] <= key1[s-1];
                value0[s] <= value0[s-1];
                value1[s] <= value1[s-1];
                position0[s] <= position0[s-1];
                position1[s] <= position1[s-1];
            end
            step[1] <= form_issue;
            valid[1] <= 2'b00;
            histogram_valid <= 2'b00;
            if (form_issue) begin
                valid[1] <= {take_second & second[24], first[24]};
                histogram_valid <= {take_second & second[24], first[24]};
                key0[1] <= first[23:0];
                key1[1] <= second[23:0];
                histogram_digit0 <= first[5:0];
                histogram_digit1 <= second[5:0];
                value0[1] <= index;
                value1[1] <= index + 1;
                position0[1] <= record_count;
                position1[1] <= record_count + first[24];
                record_count = record_count + first[24] + (take_second & second[24]);
                index = index + (take_second ? 2 : 1);
                if (pair_ends) begin
                    form_done <= 1'b1;
                    form_count <= record_count;
                    form_tile <= tile_number;
                    tile_number = tile_number + 1;
                    record_count = 0;
                    tile_open <= 1'b0;
                end
            end
            if (release_pulse) begin
                tile_open <= 1'b1;
            end
        end
    end

    // Pair output, its room rule and the queue bound
    integer done_count;
    integer words_after_room;
    integer q;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_count = 0;
            words_after_room = 0;
            pair_room <= 1'b0;
        end else begin
            pair_room <= (({$random(seed)} % 100) < room_percent);
            if (pair_room) begin
                words_after_room = 0;
            end
            if (lane_compress) begin
                if (!pair_room) begin
                    words_after_room = words_after_room + 1;
                end
                if (words_after_room > 6) begin
                    if (errors < 10) begin
                        $display("FAIL pair word %0d after room fell, cycle %0d", words_after_room, cycle);
                    end
                    errors = errors + 1;
                end
                if (lane_live[0]) begin
                    $fwrite(output_file, "R %0d %06x %0d\n", lane_tile, lane_record0[55:32], lane_record0[31:0]);
                end
                if (lane_live[1]) begin
                    $fwrite(output_file, "R %0d %06x %0d\n", lane_tile, lane_record1[55:32], lane_record1[31:0]);
                end
                if (lane_live == 2'b10 || (lane_live != 2'b11 && !lane_last)) begin
                    if (errors < 10) begin
                        $display("FAIL dead position inside a tile, cycle %0d", cycle);
                    end
                    errors = errors + 1;
                end
                if (lane_last) begin
                    $fwrite(output_file, "D %0d\n", lane_tile);
                    done_count = done_count + 1;
                end
            end
            for (q = 0; q < 4; q = q + 1) begin
                if (queue_count(q) > DEPTH) begin
                    if (errors < 10) begin
                        $display("FAIL queue %0d holds %0d, cycle %0d", q, queue_count(q), cycle);
                    end
                    errors = errors + 1;
                end
            end
            if (done_count == tile_total || cycle > TIMEOUT) begin
                $fwrite(output_file, "END %0d %0d %0d\n", cycle, done_count, errors);
                $fclose(output_file);
                $finish;
            end
        end
    end

    function integer queue_count;
        input integer bank;
        begin
            case (bank)
                0: queue_count = u_engine.g_queue[0].u_queue.count;
                1: queue_count = u_engine.g_queue[1].u_queue.count;
                2: queue_count = u_engine.g_queue[2].u_queue.count;
                default: queue_count = u_engine.g_queue[3].u_queue.count;
            endcase
        end
    endfunction

    // Pass lengths: first read to last memory write
    reg     in_pass;
    integer pass_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_pass <= 1'b0;
        end else if (u_engine.u_sequencer.state == 3'd3 && !in_pass) begin
            in_pass <= 1'b1;
            pass_start = cycle;
        end else if (in_pass && u_engine.u_sequencer.state != 3'd3 && u_engine.flight_empty
                     && u_engine.queues_idle) begin
            in_pass <= 1'b0;
            $fwrite(output_file, "P %0d %0d\n", u_engine.u_sequencer.tile, cycle - pass_start);
        end
    end

endmodule
