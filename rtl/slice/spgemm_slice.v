// -----------------------------------------------------------------------------
// spgemm_slice.v
// Slice partition: products, radix sort and compress
// -----------------------------------------------------------------------------

module spgemm_slice #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // broadcast input
    input  wire         bcast_valid,
    input  wire         bcast_last,
    input  wire [6:0]   bcast_tile,
    input  wire [11:0]  bcast_row,
    input  wire [31:0]  bcast_a_value,
    input  wire [1:0]   bcast_b_valid,
    input  wire [23:0]  bcast_b_col,
    input  wire [63:0]  bcast_b_value,
    output wire         bcast_credit,
    output wire         bcast_release,

    // C output
    output wire [1:0]   cout_valid,
    output wire [47:0]  cout_key,
    output wire [63:0]  cout_value,
    output wire [6:0]   cout_tile,
    output wire         cout_done,
    input  wire         cout_ready,

    // scan
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Placeholder body: ports and memories only
    assign scan_out = 4'b0000;

endmodule
