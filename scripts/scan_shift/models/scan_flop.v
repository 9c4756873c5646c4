// -----------------------------------------------------------------------------
// scan_flop.v
// Model of the SDFH scan flop
// -----------------------------------------------------------------------------

module scan_flop (
    input  wire CLK,
    input  wire D,
    input  wire SI,
    input  wire SE,
    output wire QN
);

    reg state;

    always @(posedge CLK) begin
        state <= SE ? SI : D;
    end

    assign QN = ~state;

endmodule
