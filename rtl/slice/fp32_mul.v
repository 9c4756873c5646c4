// -----------------------------------------------------------------------------
// fp32_mul.v
// FP32 multiplier, three-stage pipeline
// -----------------------------------------------------------------------------

module fp32_mul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] product
);

    // ==========================================================================
    // Stage 1: decode, partial products, first six compressor levels
    // ==========================================================================

    wire       a_zero = (a[30:23] == 8'd0);
    wire       b_zero = (b[30:23] == 8'd0);
    wire       a_max = (a[30:23] == 8'hFF);
    wire       b_max = (b[30:23] == 8'hFF);
    wire       a_nan = a_max & (a[22:0] != 23'd0);
    wire       b_nan = b_max & (b[22:0] != 23'd0);
    wire       a_inf = a_max & (a[22:0] == 23'd0);
    wire       b_inf = b_max & (b[22:0] == 23'd0);

    wire       nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    wire       inf = a_inf | b_inf;
    wire       zero = a_zero | b_zero;

    wire [23:0] a_significand = {1'b1, a[22:0]};
    wire [23:0] b_significand = {1'b1, b[22:0]};
    wire [8:0]  exponent_sum = {1'b0, a[30:23]} + {1'b0, b[30:23]};

    // partial products
    wire [47:0] partial [0:23];

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_partial
            assign partial[i] = {24'd0, a_significand & {24{b_significand[i]}}} << i;
        end
    endgenerate

    // 24 rows to 16
    wire [47:0] level1 [0:15];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_level1
            fp32_csa u_csa (
                .x     (partial[3*i]),
                .y     (partial[3*i+1]),
                .z     (partial[3*i+2]),
                .sum   (level1[2*i]),
                .carry (level1[2*i+1])
            );
        end
    endgenerate

    // 16 rows to 11
    wire [47:0] level2 [0:10];

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_level2
            fp32_csa u_csa (
                .x     (level1[3*i]),
                .y     (level1[3*i+1]),
                .z     (level1[3*i+2]),
                .sum   (level2[2*i]),
                .carry (level2[2*i+1])
            );
        end
    endgenerate

    assign level2[10] = level1[15];

    // 11 rows to 8
    wire [47:0] level3 [0:7];

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_level3
            fp32_csa u_csa (
                .x     (level2[3*i]),
                .y     (level2[3*i+1]),
                .z     (level2[3*i+2]),
                .sum   (level3[2*i]),
                .carry (level3[2*i+1])
            );
        end
    endgenerate

    assign level3[6] = level2[9];
    assign level3[7] = level2[10];

    // 8 rows to 6
    wire [47:0] level4 [0:5];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_level4
            fp32_csa u_csa (
                .x     (level3[3*i]),
                .y     (level3[3*i+1]),
                .z     (level3[3*i+2]),
                .sum   (level4[2*i]),
                .carry (level4[2*i+1])
            );
        end
    endgenerate

    assign level4[4] = level3[6];
    assign level4[5] = level3[7];

    // 6 rows to 4
    wire [47:0] level5 [0:3];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_level5
            fp32_csa u_csa (
                .x     (level4[3*i]),
                .y     (level4[3*i+1]),
                .z     (level4[3*i+2]),
                .sum   (level5[2*i]),
                .carry (level5[2*i+1])
            );
        end
    endgenerate

    // 4 rows to 3
    wire [47:0] level6_sum;
    wire [47:0] level6_carry;

    fp32_csa u_csa_level6 (
        .x     (level5[0]),
        .y     (level5[1]),
        .z     (level5[2]),
        .sum   (level6_sum),
        .carry (level6_carry)
    );

    reg [47:0] row0_s1;
    reg [47:0] row1_s1;
    reg [47:0] row2_s1;
    reg [8:0]  exponent_sum_s1;
    reg        sign_s1;
    reg        nan_s1;
    reg        inf_s1;
    reg        zero_s1;

    always @(posedge clk) begin
        row0_s1 <= level6_sum;
        row1_s1 <= level6_carry;
        row2_s1 <= level5[3];
        exponent_sum_s1 <= exponent_sum;
        sign_s1 <= a[31] ^ b[31];
        nan_s1 <= nan;
        inf_s1 <= inf;
        zero_s1 <= zero;
    end

    // ==========================================================================
    // Stage 2: last compressor level, carry-propagate add, exponent candidates
    // ==========================================================================

    wire [47:0] level7_sum;
    wire [47:0] level7_carry;

    fp32_csa u_csa_level7 (
        .x     (row0_s1),
        .y     (row1_s1),
        .z     (row2_s1),
        .sum   (level7_sum),
        .carry (level7_carry)
    );

    wire [47:0] significand_product;

    prefix_adder #(
        .WIDTH (48)
    ) u_product_adder (
        .x        (level7_sum),
        .y        (level7_carry),
        .carry_in (1'b0),
        .sum      (significand_product)
    );

    // Bits below the guard bits only feed the sticky bit.
    wire        sticky_product = (significand_product[21:0] != 22'd0);

    // The biased result exponent is exponent_sum - 127 + k, where k (0 to 2)
    // counts the normalizing shift and the rounding carry. Each candidate is
    // range checked here to keep the checks out of the rounding stage.
    wire [9:0]  exponent_base = {1'b0, exponent_sum_s1} - 10'd127;
    wire [9:0]  exponent_candidate [0:2];
    wire [2:0]  candidate_underflow;
    wire [2:0]  candidate_overflow;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_candidate
            assign exponent_candidate[k] = exponent_base + k;
            assign candidate_underflow[k] = exponent_candidate[k][9] | (exponent_candidate[k] == 10'd0);
            assign candidate_overflow[k] = ~exponent_candidate[k][9] & (exponent_candidate[k][8:0] >= 9'd255);
        end
    endgenerate

    reg [47:22] significand_product_s2;
    reg        sticky_s2;
    reg [7:0]  exponent_field_s2 [0:2];
    reg [2:0]  underflow_s2;
    reg [2:0]  overflow_s2;
    reg        sign_s2;
    reg        nan_s2;
    reg        inf_s2;
    reg        zero_s2;

    always @(posedge clk) begin
        significand_product_s2 <= significand_product[47:22];
        sticky_s2 <= sticky_product;
        exponent_field_s2[0] <= exponent_candidate[0][7:0];
        exponent_field_s2[1] <= exponent_candidate[1][7:0];
        exponent_field_s2[2] <= exponent_candidate[2][7:0];
        underflow_s2 <= candidate_underflow;
        overflow_s2 <= candidate_overflow;
        sign_s2 <= sign_s1;
        nan_s2 <= nan_s1;
        inf_s2 <= inf_s1;
        zero_s2 <= zero_s1;
    end

    // ==========================================================================
    // Stage 3: round both normalizations, range check and pack
    // ==========================================================================

    // The significand product lies in [1, 4). Both one-place normalizations
    // are rounded in parallel and the top bit selects between them late.
    wire        carry_out = significand_product_s2[47];

    wire [22:0] fraction_low = significand_product_s2[45:23];
    wire        guard_low = significand_product_s2[22];
    wire        sticky_low = sticky_s2;
    wire        round_low = guard_low & (sticky_low | fraction_low[0]);
    wire [22:0] rounded_low;

    prefix_adder #(
        .WIDTH (23)
    ) u_round_low (
        .x        (fraction_low),
        .y        (23'd0),
        .carry_in (round_low),
        .sum      (rounded_low)
    );

    wire        carry_low = round_low & (&fraction_low);

    wire [22:0] fraction_high = significand_product_s2[46:24];
    wire        guard_high = significand_product_s2[23];
    wire        sticky_high = sticky_low | significand_product_s2[22];
    wire        round_high = guard_high & (sticky_high | fraction_high[0]);
    wire [22:0] rounded_high;

    prefix_adder #(
        .WIDTH (23)
    ) u_round_high (
        .x        (fraction_high),
        .y        (23'd0),
        .carry_in (round_high),
        .sum      (rounded_high)
    );

    wire        carry_high = round_high & (&fraction_high);

    // candidate index
    wire [1:0]  index_low = carry_low ? 2'd1 : 2'd0;
    wire [1:0]  index_high = carry_high ? 2'd2 : 2'd1;
    wire [1:0]  index = carry_out ? index_high : index_low;

    wire [22:0] rounded_fraction = carry_out ? rounded_high : rounded_low;
    wire [7:0]  exponent_field = exponent_field_s2[index];
    wire        underflow = underflow_s2[index];
    wire        overflow = overflow_s2[index];

    reg [31:0] result;

    always @(*) begin
        if (nan_s2) begin
            result = 32'h7FC00000;
        end else if (inf_s2 | (overflow & ~zero_s2)) begin
            result = {sign_s2, 8'hFF, 23'd0};
        end else if (zero_s2 | underflow) begin
            result = {sign_s2, 31'd0};
        end else begin
            result = {sign_s2, exponent_field, rounded_fraction};
        end
    end

    reg [31:0] product_s3;

    always @(posedge clk) begin
        product_s3 <= result;
    end

    assign product = product_s3;

endmodule
