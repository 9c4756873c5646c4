// -----------------------------------------------------------------------------
// fp32_csa.v
// Carry-save adder row, three vectors to two
// -----------------------------------------------------------------------------

module fp32_csa #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire [WIDTH-1:0] z,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] majority;

    assign sum = x ^ y ^ z;
    assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
    assign carry = {majority, 1'b0};

endmodule
