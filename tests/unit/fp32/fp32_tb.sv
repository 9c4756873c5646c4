// -----------------------------------------------------------------------------
// fp32_tb.sv
// Vector testbench of the FP32 multiplier and adder
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fp32_tb;

    localparam int MAX_VECTORS = 65536;
    localparam int LATENCY     = 3;
    localparam int PRINT_LIMIT = 20;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------

    // Three words per vector: a, b and the expected result
    logic [31:0] mul_words [3 * MAX_VECTORS];
    logic [31:0] add_words [3 * MAX_VECTORS];
    int          mul_count;
    int          add_count;

    function automatic int line_count(input string path);
        int file;
        int count;
        string line;

        count = 0;
        file = $fopen(path, "r");
        if (file != 0) begin
            while ($fgets(line, file) != 0) begin
                if (line.len() > 1) count++;
            end
            $fclose(file);
        end
        return count;
    endfunction

    // -------------------------------------------------------------------------
    // Units under test
    // -------------------------------------------------------------------------

    logic [31:0] mul_in_a;
    logic [31:0] mul_in_b;
    logic [31:0] add_in_a;
    logic [31:0] add_in_b;
    wire  [31:0] product;
    wire  [31:0] sum;

    fp32_mul u_mul (
        .clk     (clk),
        .a       (mul_in_a),
        .b       (mul_in_b),
        .product (product)
    );

    fp32_add u_add (
        .clk (clk),
        .a   (add_in_a),
        .b   (add_in_b),
        .sum (sum)
    );

    // -------------------------------------------------------------------------
    // Drive and check
    // -------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input int index, input logic [31:0] a,
                         input logic [31:0] b, input logic [31:0] got, input logic [31:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= PRINT_LIMIT) begin
                $display("FAIL %s vector %0d: %08h %08h gave %08h, expected %08h",
                         name, index, a, b, got, expected);
            end
        end
    endtask

    initial begin
        string mul_path;
        string add_path;
        int cycles;
        int index;

        if (!$value$plusargs("mul=%s", mul_path)) mul_path = "tests/cases/unit_fp32_mul.hex";
        if (!$value$plusargs("add=%s", add_path)) add_path = "tests/cases/unit_fp32_add.hex";
        $readmemh(mul_path, mul_words);
        $readmemh(add_path, add_words);
        mul_count = line_count(mul_path);
        add_count = line_count(add_path);
        $display("%0d multiply and %0d add vectors", mul_count, add_count);

        // One vector per cycle, the result of vector n is checked LATENCY cycles later.
        cycles = (mul_count > add_count ? mul_count : add_count) + LATENCY;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (cycle >= LATENCY && cycle - LATENCY < mul_count) begin
                index = cycle - LATENCY;
                check("mul", index, mul_words[3 * index], mul_words[3 * index + 1], product, mul_words[3 * index + 2]);
            end
            if (cycle >= LATENCY && cycle - LATENCY < add_count) begin
                index = cycle - LATENCY;
                check("add", index, add_words[3 * index], add_words[3 * index + 1], sum, add_words[3 * index + 2]);
            end
            mul_in_a = cycle < mul_count ? mul_words[3 * cycle] : 32'd0;
            mul_in_b = cycle < mul_count ? mul_words[3 * cycle + 1] : 32'd0;
            add_in_a = cycle < add_count ? add_words[3 * cycle] : 32'd0;
            add_in_b = cycle < add_count ? add_words[3 * cycle + 1] : 32'd0;
        end

        if (mul_count == 0 || add_count == 0) failed++;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fp32 unit test failed");
        $finish;
    end

endmodule
