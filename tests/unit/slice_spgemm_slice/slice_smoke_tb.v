// -----------------------------------------------------------------------------
// slice_smoke_tb.v
// Slice smoke testbench driving broadcast words
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module slice_smoke_tb;

    parameter MAX_WORDS = 16384;
    parameter TIMEOUT   = 400000;

    reg          clk;
    reg          rst_n;
    reg          bcast_valid;
    reg          bcast_last;
    reg  [6:0]   bcast_tile;
    reg  [11:0]  bcast_row;
    reg  [31:0]  bcast_a_value;
    reg  [1:0]   bcast_b_valid;
    reg  [23:0]  bcast_b_col;
    reg  [63:0]  bcast_b_value;
    wire         bcast_credit;
    wire         bcast_release;
    wire [1:0]   cout_valid;
    wire [47:0]  cout_key;
    wire [63:0]  cout_value;
    wire [6:0]   cout_tile;
    wire         cout_done;
    reg          cout_ready;
    wire [3:0]   scan_out;

    spgemm_slice u_dut (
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'b0000),
        .scan_out      (scan_out)
    );

    // Stimulus
    reg  [141:0] words [0:MAX_WORDS-1];
    reg  [31:0]  settings [0:3];
    integer      word_total;
    integer      tile_total;
    integer      gap_percent;
    integer      ready_percent;
    integer      seed;
    integer      index;
    integer      credits;
    integer      waiting_release;
    integer      done_count;
    integer      cycle;
    integer      output_file;
    integer      ready_history;
    integer      shown;
    integer      errors;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    initial begin
        $readmemh("words.hex", words);
        $readmemh("settings.hex", settings);
        word_total = settings[0];
        tile_total = settings[1];
        gap_percent = settings[2];
        ready_percent = settings[3];
        seed = 1;
        output_file = $fopen("entries.txt", "w");
        errors = 0;
        rst_n = 1'b0;
        bcast_valid = 1'b0;
        cout_ready = 1'b0;
        index = 0;
        credits = 8;
        waiting_release = 0;
        done_count = 0;
        cycle = 0;
        ready_history = 0;
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
    end

    // Broadcast side: credits, release and random gaps
    always @(posedge clk) begin
        if (rst_n) begin
            cycle = cycle + 1;
            if (bcast_credit) begin
                credits = credits + 1;
            end
            if (bcast_release) begin
                waiting_release = 0;
            end
            if (index < word_total && credits > 0 && waiting_release == 0
                && ({$random(seed)} % 100) >= gap_percent) begin
                {bcast_last, bcast_tile, bcast_row, bcast_a_value,
                 bcast_b_valid, bcast_b_col, bcast_b_value} <= words[index];
                bcast_valid <= 1'b1;
                if (words[index][141]) begin
                    waiting_release = 1;
                end
                index = index + 1;
                credits = credits - 1;
            end else begin
                bcast_valid <= 1'b0;
            end
            cout_ready <= (({$random(seed)} % 100) < ready_percent);
        end
    end

    // C output and its flow-control rule
    always @(posedge clk) begin
        if (rst_n) begin
            ready_history = {ready_history[30:0], cout_ready};
            if (cout_valid != 2'b00 && !ready_history[2]) begin
                if (errors < 10) begin
                    $display("FAIL C word at cycle %0d without ready two cycles before", cycle);
                end
                errors = errors + 1;
            end
            if (cout_valid[0]) begin
                $fwrite(output_file, "E %0d %06x %08x\n", cout_tile, cout_key[23:0], cout_value[31:0]);
            end
            if (cout_valid[1]) begin
                $fwrite(output_file, "E %0d %06x %08x\n", cout_tile, cout_key[47:24], cout_value[63:32]);
            end
            if (cout_done) begin
                $fwrite(output_file, "D %0d %0d\n", cout_tile, cycle);
                done_count = done_count + 1;
            end
            if (credits > 8) begin
                if (errors < 10) begin
                    $display("FAIL more than eight credits at cycle %0d", cycle);
                end
                errors = errors + 1;
            end
            if (done_count == tile_total || cycle > TIMEOUT) begin
                $fwrite(output_file, "END %0d %0d %0d\n", cycle, done_count, errors);
                $fclose(output_file);
                $finish;
            end
        end
    end

    // Pass lengths, from the sequencer
    reg [2:0] last_state;
    integer   pass_start;

    always @(posedge clk) begin
        if (rst_n) begin
            last_state <= u_dut.u_engine.u_sequencer.state;
            if (u_dut.u_engine.u_sequencer.state == 3'd3 && last_state != 3'd3) begin
                pass_start = cycle;
            end
            if (u_dut.u_engine.u_sequencer.state == 3'd4 && u_dut.u_engine.u_sequencer.flight_empty) begin
                $fwrite(output_file, "P %0d %0d\n", u_dut.u_engine.u_sequencer.pass, cycle - pass_start);
            end
        end
    end

endmodule
