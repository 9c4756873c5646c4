// -----------------------------------------------------------------------------
// slice_histogram.v
// Digit histogram with in-place prefix scan
// -----------------------------------------------------------------------------

module slice_histogram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // digits to count
    input  wire [1:0]   in_valid,
    input  wire [5:0]   in_digit0,
    input  wire [5:0]   in_digit1,

    // prefix
    input  wire         scan_start,
    output reg          load,
    output wire [639:0] prefix
);

    // Input register, each digit decoded to its bucket
    reg [1:0]  count_valid;
    reg [63:0] hit0;
    reg [63:0] hit1;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 2'b00;
        end else begin
            count_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        hit0 <= in_valid[0] ? (64'd1 << in_digit0) : 64'd0;
        hit1 <= in_valid[1] ? (64'd1 << in_digit1) : 64'd0;
    end

    // Scan steps: distance 1, 2, 4, 8, 16, 32, then the pointer load
    reg [5:0] distance;
    reg       scanning;

    always @(posedge clk) begin
        if (!rst_n) begin
            distance <= 6'd0;
            scanning <= 1'b0;
            load <= 1'b0;
        end else begin
            load <= distance[5];
            scanning <= scan_start | (distance[4:0] != 5'd0);
            if (scan_start) begin
                distance <= 6'd1;
            end else begin
                distance <= {distance[4:0], 1'b0};
            end
        end
    end

    // Counters, modulo 1024: a full bucket wraps to 0, and the buckets after
    // it are empty, so their wrapped start is never used.
    wire       counter_clk;
    reg  [9:0] counter [0:63];

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      ((count_valid != 2'b00) | scanning | load | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_counter
            wire [1:0] increment = {hit0[b] & hit1[b], hit0[b] ^ hit1[b]};
            wire [9:0] addend;
            wire [9:0] total;
            wire [9:0] partner;

            if (b == 0) begin : g_first
                assign partner = 10'd0;
            end else begin : g_rest
                wire [9:0] by1  = (b >= 1)  ? counter[(b >= 1)  ? b - 1  : 0] : 10'd0;
                wire [9:0] by2  = (b >= 2)  ? counter[(b >= 2)  ? b - 2  : 0] : 10'd0;
                wire [9:0] by4  = (b >= 4)  ? counter[(b >= 4)  ? b - 4  : 0] : 10'd0;
                wire [9:0] by8  = (b >= 8)  ? counter[(b >= 8)  ? b - 8  : 0] : 10'd0;
                wire [9:0] by16 = (b >= 16) ? counter[(b >= 16) ? b - 16 : 0] : 10'd0;
                wire [9:0] by32 = (b >= 32) ? counter[(b >= 32) ? b - 32 : 0] : 10'd0;

                assign partner = ({10{distance[0]}} & by1)
                               | ({10{distance[1]}} & by2)
                               | ({10{distance[2]}} & by4)
                               | ({10{distance[3]}} & by8)
                               | ({10{distance[4]}} & by16)
                               | ({10{distance[5]}} & by32);

                assign prefix[10*b +: 10] = counter[b - 1];
            end

            assign addend = scanning ? partner : {8'd0, increment};

            prefix_adder #(
                .WIDTH (10)
            ) u_adder (
                .x        (counter[b]),
                .y        (addend),
                .carry_in (1'b0),
                .sum      (total)
            );

            always @(posedge counter_clk) begin
                if (!rst_n || load) begin
                    counter[b] <= 10'd0;
                end else begin
                    counter[b] <= total;
                end
            end
        end
    endgenerate

    assign prefix[9:0] = 10'd0;

endmodule
