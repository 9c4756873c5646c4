// -----------------------------------------------------------------------------
// fp32_lzc28.v
// Leading zero count of a 28-bit value
// -----------------------------------------------------------------------------

module fp32_lzc28 (
    input  wire [27:0] value,
    output wire [4:0]  count
);

    // Padded to 32 bits with ones, so a zero value counts 28.
    wire [31:0] padded = {value, 4'b1111};

    // zero flags and counts of 2-bit groups
    wire [15:0] zero2;
    wire [15:0] count2;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_two
            assign zero2[i] = ~(padded[2*i+1] | padded[2*i]);
            assign count2[i] = ~padded[2*i+1];
        end
    endgenerate

    // 4-bit groups
    wire [7:0]  zero4;
    wire [15:0] count4;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_four
            assign zero4[i] = zero2[2*i+1] & zero2[2*i];
            assign count4[2*i+1] = zero2[2*i+1];
            assign count4[2*i] = zero2[2*i+1] ? count2[2*i] : count2[2*i+1];
        end
    endgenerate

    // 8-bit groups
    wire [3:0]  zero8;
    wire [11:0] count8;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_eight
            assign zero8[i] = zero4[2*i+1] & zero4[2*i];
            assign count8[3*i+2] = zero4[2*i+1];
            assign count8[3*i+1:3*i] = zero4[2*i+1] ? count4[4*i+1:4*i] : count4[4*i+3:4*i+2];
        end
    endgenerate

    // 16-bit groups
    wire       zero16 = zero8[3] & zero8[2];
    wire [3:0] count_high = {zero8[3], zero8[3] ? count8[8:6] : count8[11:9]};
    wire [3:0] count_low = {zero8[1], zero8[1] ? count8[2:0] : count8[5:3]};

    assign count = {zero16, zero16 ? count_low : count_high};

endmodule
