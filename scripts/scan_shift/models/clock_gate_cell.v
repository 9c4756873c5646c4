// -----------------------------------------------------------------------------
// clock_gate_cell.v
// Model of the ICG integrated clock gate
// -----------------------------------------------------------------------------

module clock_gate_cell (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable;

    // Latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
