// -----------------------------------------------------------------------------
// host_event_send.v
// Core side of the done and error event handshake
// -----------------------------------------------------------------------------

module host_event_send (
    input  wire clk,
    input  wire core_rst_n,
    input  wire job_done,
    input  wire job_error,
    input  wire event_acknowledge,
    output wire event_request,
    output wire event_done,
    output wire event_error
);

    reg  done_pending;
    reg  error_pending;
    reg  request;
    reg  done_hold;
    reg  error_hold;

    wire acknowledge_sync;

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------
    sync_2ff u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (event_acknowledge),
        .data_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Pending flags and request
    // ------------------------------------------------------------------------
    // Events arriving while a transfer is in flight stay in the pending flags
    // and go out with the next one, so none is lost at any event rate.
    wire send = ~request & ~acknowledge_sync & (done_pending | error_pending);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            done_pending  <= 1'b0;
            error_pending <= 1'b0;
            request       <= 1'b0;
        end else begin
            done_pending  <= (done_pending & ~send) | job_done;
            error_pending <= (error_pending & ~send) | job_error;
            request       <= send | (request & ~acknowledge_sync);
        end
    end

    // no reset: held while the request is up
    always @(posedge clk) begin
        if (send) begin
            done_hold  <= done_pending;
            error_hold <= error_pending;
        end
    end

    assign event_request = request;
    assign event_done    = done_hold;
    assign event_error   = error_hold;

endmodule
