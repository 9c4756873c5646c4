// -----------------------------------------------------------------------------
// fp32_add.v
// FP32 adder, three-stage pipeline
// -----------------------------------------------------------------------------

module fp32_add (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    // ==========================================================================
    // Stage 1: decode, order by magnitude, align the smaller operand
    // ==========================================================================

    wire       a_zero = (a[30:23] == 8'd0);
    wire       b_zero = (b[30:23] == 8'd0);
    wire       a_max = (a[30:23] == 8'hFF);
    wire       b_max = (b[30:23] == 8'hFF);
    wire       a_nan = a_max & (a[22:0] != 23'd0);
    wire       b_nan = b_max & (b[22:0] != 23'd0);
    wire       a_inf = a_max & (a[22:0] == 23'd0);
    wire       b_inf = b_max & (b[22:0] == 23'd0);

    wire       nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    wire       inf = a_inf | b_inf;
    wire       inf_sign = a_inf ? a[31] : b[31];

    // subnormal operands flushed to zero
    wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
    wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

    // Operands are ordered by magnitude, so the difference is never negative.
    wire        a_larger = (a[30:0] >= b[30:0]);
    wire        a_exponent_first = (a[30:23] >= b[30:23]);

    wire [7:0]  a_minus_b = a[30:23] - b[30:23];
    wire [7:0]  b_minus_a = b[30:23] - a[30:23];
    wire [7:0]  distance = a_exponent_first ? a_minus_b : b_minus_a;

    wire [7:0]  larger_exponent = a_larger ? a[30:23] : b[30:23];
    wire [23:0] larger_significand = a_larger ? a_significand : b_significand;
    wire [23:0] smaller_significand = a_larger ? b_significand : a_significand;
    wire        larger_sign = a_larger ? a[31] : b[31];

    // The leading one of a nonzero operand stays inside the field at every
    // shift up to 31, which is all the sticky bit needs.
    wire [4:0]  shift = distance[4:0] | {5{distance[7] | distance[6] | distance[5]}};
    wire [49:0] aligned = {smaller_significand, 26'd0} >> shift;

    reg [49:0] aligned_s1;
    reg [23:0] larger_significand_s1;
    reg [7:0]  larger_exponent_s1;
    reg        larger_sign_s1;
    reg        subtract_s1;
    reg        both_negative_zero_s1;
    reg        nan_s1;
    reg        inf_s1;
    reg        inf_sign_s1;

    always @(posedge clk) begin
        aligned_s1 <= aligned;
        larger_significand_s1 <= larger_significand;
        larger_exponent_s1 <= larger_exponent;
        larger_sign_s1 <= larger_sign;
        subtract_s1 <= a[31] ^ b[31];
        both_negative_zero_s1 <= a_zero & b_zero & a[31] & b[31];
        nan_s1 <= nan;
        inf_s1 <= inf;
        inf_sign_s1 <= inf_sign;
    end

    // ==========================================================================
    // Stage 2: add or subtract, exponent candidates
    // ==========================================================================

    // Operands with guard, round and sticky bits. The sticky bit is the
    // lowest bit of the total, and a subtraction borrows from it, so it
    // enters the adder as its carry input.
    wire        sticky_in = (aligned_s1[23:0] != 24'd0);
    wire [26:0] x_extended = {1'b0, larger_significand_s1, 2'b00};
    wire [26:0] y_extended = {1'b0, aligned_s1[49:24]};
    wire [26:0] total_high;

    prefix_adder #(
        .WIDTH (27)
    ) u_adder (
        .x        (x_extended),
        .y        (y_extended ^ {27{subtract_s1}}),
        .carry_in (subtract_s1 & ~sticky_in),
        .sum      (total_high)
    );

    wire [27:0] total = {total_high, sticky_in};

    // The leading zero count serves the exact path of stage 3.
    wire [4:0]  leading_zeros;

    fp32_lzc28 u_lzc (
        .value (total),
        .count (leading_zeros)
    );

    // With the leading one at bit 27, 26 or 25 the result is rounded, and
    // the biased exponent is first_exponent - 1 + k, with k from 0 to 3.
    wire [9:0]  exponent_base = {2'b00, larger_exponent_s1} - 10'd1;
    wire [9:0]  exponent_candidate [0:3];
    wire [3:0]  candidate_underflow;
    wire [3:0]  candidate_overflow;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_candidate
            assign exponent_candidate[k] = exponent_base + k;
            assign candidate_underflow[k] = exponent_candidate[k][9] | (exponent_candidate[k] == 10'd0);
            assign candidate_overflow[k] = ~exponent_candidate[k][9] & (exponent_candidate[k][8:0] >= 9'd255);
        end
    endgenerate

    reg [27:0] total_s2;
    reg [4:0]  leading_zeros_s2;
    reg [7:0]  exponent_field_s2 [0:3];
    reg [3:0]  underflow_s2;
    reg [3:0]  overflow_s2;
    reg [7:0]  exponent_s2;
    reg        sign_s2;
    reg        both_negative_zero_s2;
    reg        nan_s2;
    reg        inf_s2;

    always @(posedge clk) begin
        total_s2 <= total;
        leading_zeros_s2 <= leading_zeros;
        exponent_field_s2[0] <= exponent_candidate[0][7:0];
        exponent_field_s2[1] <= exponent_candidate[1][7:0];
        exponent_field_s2[2] <= exponent_candidate[2][7:0];
        exponent_field_s2[3] <= exponent_candidate[3][7:0];
        underflow_s2 <= candidate_underflow;
        overflow_s2 <= candidate_overflow;
        exponent_s2 <= larger_exponent_s1;
        sign_s2 <= inf_s1 ? inf_sign_s1 : larger_sign_s1;
        both_negative_zero_s2 <= both_negative_zero_s1;
        nan_s2 <= nan_s1;
        inf_s2 <= inf_s1;
    end

    // ==========================================================================
    // Stage 3: round or normalize, range check and pack
    // ==========================================================================

    // rounding with the leading one at bit 27
    wire [22:0] fraction_27 = total_s2[26:4];
    wire        round_27 = total_s2[3] & ((total_s2[2:0] != 3'd0) | fraction_27[0]);
    wire [22:0] rounded_27;

    prefix_adder #(
        .WIDTH (23)
    ) u_round_27 (
        .x        (fraction_27),
        .y        (23'd0),
        .carry_in (round_27),
        .sum      (rounded_27)
    );

    wire        carry_27 = round_27 & (&fraction_27);

    // rounding with the leading one at bit 26
    wire [22:0] fraction_26 = total_s2[25:3];
    wire        round_26 = total_s2[2] & ((total_s2[1:0] != 2'd0) | fraction_26[0]);
    wire [22:0] rounded_26;

    prefix_adder #(
        .WIDTH (23)
    ) u_round_26 (
        .x        (fraction_26),
        .y        (23'd0),
        .carry_in (round_26),
        .sum      (rounded_26)
    );

    wire        carry_26 = round_26 & (&fraction_26);

    // rounding with the leading one at bit 25
    wire [22:0] fraction_25 = total_s2[24:2];
    wire        round_25 = total_s2[1] & (total_s2[0] | fraction_25[0]);
    wire [22:0] rounded_25;

    prefix_adder #(
        .WIDTH (23)
    ) u_round_25 (
        .x        (fraction_25),
        .y        (23'd0),
        .carry_in (round_25),
        .sum      (rounded_25)
    );

    wire        carry_25 = round_25 & (&fraction_25);

    reg [22:0] rounded_fraction;
    reg [1:0]  index;

    always @(*) begin
        if (total_s2[27]) begin
            rounded_fraction = rounded_27;
            index = carry_27 ? 2'd3 : 2'd2;
        end else if (total_s2[26]) begin
            rounded_fraction = rounded_26;
            index = carry_26 ? 2'd2 : 2'd1;
        end else begin
            rounded_fraction = rounded_25;
            index = carry_25 ? 2'd1 : 2'd0;
        end
    end

    // A leading one below bit 25 comes from cancellation with the operands at
    // most one place apart, so the result is exact and needs no rounding. It
    // underflows when its exponent, exponent_s2 + 1 - leading_zeros, is 0 or less.
    wire [26:0] normalized = total_s2[26:0] << leading_zeros_s2;
    wire [7:0]  exact_exponent = exponent_s2 + 8'd1 - {3'd0, leading_zeros_s2};
    wire        exact_underflow = ({3'd0, leading_zeros_s2} > exponent_s2);

    wire        rounded_path = (total_s2[27:25] != 3'd0);
    wire        exact_zero = (total_s2 == 28'd0);
    wire        underflow = rounded_path ? underflow_s2[index] : exact_underflow;
    wire        overflow = rounded_path & overflow_s2[index];
    wire [30:0] magnitude = rounded_path ? {exponent_field_s2[index], rounded_fraction} : {exact_exponent, normalized[26:4]};

    reg [31:0] result;

    always @(*) begin
        if (nan_s2) begin
            result = 32'h7FC00000;
        end else if (inf_s2) begin
            result = {sign_s2, 8'hFF, 23'd0};
        end else if (exact_zero) begin
            result = {both_negative_zero_s2, 31'd0};
        end else if (underflow) begin
            result = {sign_s2, 31'd0};
        end else if (overflow) begin
            result = {sign_s2, 8'hFF, 23'd0};
        end else begin
            result = {sign_s2, magnitude};
        end
    end

    reg [31:0] sum_s3;

    always @(posedge clk) begin
        sum_s3 <= result;
    end

    assign sum = sum_s3;

endmodule
