// -----------------------------------------------------------------------------
// slice_repeater.v
// Broadcast and return registers under one slice pair
// -----------------------------------------------------------------------------

module slice_repeater #(
    parameter PAIR = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    // bus word from the SRAM output register
    input  wire         bus_valid,
    input  wire [1:0]   bus_slice,
    input  wire         bus_last,
    input  wire [6:0]   bus_tile,
    input  wire [11:0]  bus_row,
    input  wire [31:0]  bus_a_value,
    input  wire [1:0]   bus_b_valid,
    input  wire [23:0]  bus_b_col,
    input  wire [63:0]  bus_b_value,

    // to the pair, one valid per slice
    output reg  [1:0]   bcast_valid,
    output reg          bcast_last,
    output reg  [6:0]   bcast_tile,
    output reg  [11:0]  bcast_row,
    output reg  [31:0]  bcast_a_value,
    output reg  [1:0]   bcast_b_valid,
    output reg  [23:0]  bcast_b_col,
    output reg  [63:0]  bcast_b_value,

    // from the pair
    input  wire [1:0]   bcast_credit,
    input  wire [1:0]   bcast_release,
    input  wire [3:0]   cout_valid,
    input  wire [95:0]  cout_key,
    input  wire [127:0] cout_value,
    input  wire [13:0]  cout_tile,
    input  wire [1:0]   cout_done,

    // returns to the top
    output reg  [1:0]   credit_return,
    output reg  [1:0]   release_return,
    output reg  [3:0]   word_valid,
    output wire [95:0]  word_key,
    output wire [127:0] word_value,
    output wire [13:0]  word_tile,
    output reg  [1:0]   done
);

    wire pair_word = bus_valid & (bus_slice[1] == PAIR);
    wire bus_clk;
    wire [1:0] word_clk;

    // E3 broadcast
    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (pair_word),
        .test_enable (scan_en | test_mode),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        bcast_last    <= bus_last;
        bcast_tile    <= bus_tile;
        bcast_row     <= bus_row;
        bcast_a_value <= bus_a_value;
        bcast_b_valid <= bus_b_valid;
        bcast_b_col   <= bus_b_col;
        bcast_b_value <= bus_b_value;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bcast_valid <= 2'b00;
        end else begin
            bcast_valid[0] <= pair_word & ~bus_slice[0];
            bcast_valid[1] <= pair_word & bus_slice[0];
        end
    end

    // E6 credit and release
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return  <= 2'b00;
            release_return <= 2'b00;
            done           <= 2'b00;
            word_valid     <= 4'd0;
        end else begin
            credit_return  <= bcast_credit;
            release_return <= bcast_release;
            done           <= cout_done;
            word_valid     <= cout_valid;
        end
    end

    // C words
    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : gen_word
            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (cout_valid[2 * g +: 2] != 2'b00),
                .test_enable (scan_en | test_mode),
                .gated_clk   (word_clk[g])
            );

            reg [47:0] key;
            reg [63:0] value;
            reg [6:0]  tile;

            always @(posedge word_clk[g]) begin
                key   <= cout_key[48 * g +: 48];
                value <= cout_value[64 * g +: 64];
                tile  <= cout_tile[7 * g +: 7];
            end

            assign word_key[48 * g +: 48]   = key;
            assign word_value[64 * g +: 64] = value;
            assign word_tile[7 * g +: 7]    = tile;
        end
    endgenerate

endmodule
