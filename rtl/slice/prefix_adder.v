// -----------------------------------------------------------------------------
// prefix_adder.v
// Kogge-Stone adder with carry input
// -----------------------------------------------------------------------------

module prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width; span = span * 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    // bit generate and propagate
    wire [WIDTH-1:0] half = x ^ y;
    wire [WIDTH-1:0] generate_bit = x & y;

    // group terms, level 0 holds the bit terms
    wire [WIDTH-1:0] group_g [0:LEVELS];
    wire [WIDTH-1:0] group_p [0:LEVELS];

    assign group_g[0] = generate_bit;
    assign group_p[0] = half;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_merge
                    assign group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][i-(1<<level)]);
                    assign group_p[level+1][i] = group_p[level][i] & group_p[level][i-(1<<level)];
                end else begin : g_pass
                    assign group_g[level+1][i] = group_g[level][i];
                    assign group_p[level+1][i] = group_p[level][i];
                end
            end
        end
    endgenerate

    // The carry input joins after the tree, so a late carry costs one level.
    wire [WIDTH-1:0] carry_out = group_g[LEVELS] | (group_p[LEVELS] & {WIDTH{carry_in}});
    wire [WIDTH-1:0] carry = {carry_out[WIDTH-2:0], carry_in};

    assign sum = half ^ carry;

endmodule
