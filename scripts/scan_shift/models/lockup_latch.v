// -----------------------------------------------------------------------------
// lockup_latch.v
// Model of the DLL low-transparent latch
// -----------------------------------------------------------------------------

module lockup_latch (
    input  wire CLK,
    input  wire D,
    output wire Q
);

    reg state;

    always @(CLK or D) begin
        if (!CLK) begin
            state = D;
        end
    end

    assign Q = state;

endmodule
