// -----------------------------------------------------------------------------
// host_irq.v
// Interrupt status, enable and output register
// -----------------------------------------------------------------------------

module host_irq (
    input  wire       hclk,
    input  wire       hrst_n,

    // events from the core
    input  wire       event_request,
    input  wire       event_done,
    input  wire       event_error,
    output wire       event_acknowledge,

    // register access
    input  wire       status_write,
    input  wire       enable_write,
    input  wire [1:0] write_data,
    output wire [1:0] irq_status,
    output wire [1:0] irq_enable,
    output wire       irq
);

    reg  [1:0] status;
    reg  [1:0] enable;
    reg        acknowledge;
    reg        irq_out;

    wire       request_sync;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    sync_2ff u_request_sync (
        .clk      (hclk),
        .rst_n    (hrst_n),
        .data_in  (event_request),
        .data_out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Status update
    // ------------------------------------------------------------------------
    wire       receive     = request_sync & ~acknowledge;
    wire [1:0] set         = receive ? {event_error, event_done} : 2'b00;
    wire [1:0] clear       = status_write ? write_data : 2'b00;
    wire [1:0] status_next = (status & ~clear) | set;
    wire [1:0] enable_next = enable_write ? write_data : enable;

    always @(posedge hclk) begin
        if (!hrst_n) begin
            status      <= 2'b00;
            enable      <= 2'b00;
            acknowledge <= 1'b0;
            irq_out     <= 1'b0;
        end else begin
            status      <= status_next;
            enable      <= enable_next;
            acknowledge <= request_sync;
            irq_out     <= |(status_next & enable_next);
        end
    end

    assign event_acknowledge = acknowledge;
    assign irq_status        = status;
    assign irq_enable        = enable;
    assign irq               = irq_out;

endmodule
