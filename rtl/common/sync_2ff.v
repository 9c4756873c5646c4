// -----------------------------------------------------------------------------
// sync_2ff.v
// Two-flop synchronizer for one level signal
// -----------------------------------------------------------------------------

module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    // synchronous reset: scan flops have no asynchronous reset
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
