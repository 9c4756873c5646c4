// -----------------------------------------------------------------------------
// reset_sync.v
// Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire sync_n,
    output wire rst_n
);

    reg [1:0] sync_stage;
    reg [1:0] hold_stage;

    // Asynchronous assertion, synchronous release
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            sync_stage <= 2'b00;
        end else begin
            sync_stage <= {sync_stage[0], 1'b1};
        end
    end

    // The two hold stages have no asynchronous reset, so that an assertion
    // reaches the synchronous-reset logic only on a clock edge and never
    // cuts an accept or a load part-way through a cycle.
    always @(posedge clk) begin
        hold_stage <= {hold_stage[0], sync_stage[1]};
    end

    // Scan drives the reset straight from the pin
    assign sync_n = test_mode ? arst_n : sync_stage[1];
    assign rst_n  = test_mode ? arst_n : hold_stage[1];

endmodule
