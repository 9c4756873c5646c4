// -----------------------------------------------------------------------------
// mem_ports.v
// Memory channel port registers and request arbiter
// -----------------------------------------------------------------------------

module mem_ports (
    input  wire         clk,
    input  wire         rst_n,

    // pins
    input  wire         mem_rd_valid,
    input  wire [255:0] mem_rd_data,
    input  wire [7:0]   mem_rd_tag,
    output wire         mem_rd_ready,
    output wire         mem_wr_valid,
    output wire [255:0] mem_wr_data,
    input  wire         mem_wr_ready,
    output wire         mem_req_valid,
    output wire         mem_req_write,
    output wire [27:0]  mem_req_addr,
    output wire [3:0]   mem_req_len,
    output wire [7:0]   mem_req_tag,
    input  wire         mem_req_ready,

    // registered inputs
    output wire         rd_valid,
    output reg  [255:0] rd_data,
    output reg  [7:0]   rd_tag,
    output wire         wr_ready,
    output wire         req_ready,

    // read ready for the next cycle
    input  wire         rd_ready_next,

    // write beat for the next cycle
    input  wire         wr_send,
    input  wire [255:0] wr_send_data,

    // read and write request candidates
    input  wire         read_req,
    input  wire [27:0]  read_req_addr,
    input  wire [3:0]   read_req_len,
    input  wire [7:0]   read_req_tag,
    output wire         read_grant,
    input  wire         write_req,
    input  wire [27:0]  write_req_addr,
    input  wire [3:0]   write_req_len,
    output wire         write_grant
);

    reg         rd_ready_q;
    reg         wr_valid_q;
    reg [255:0] wr_data_q;
    reg         req_valid_q;
    reg         req_write_q;
    reg [27:0]  req_addr_q;
    reg [3:0]   req_len_q;
    reg [7:0]   req_tag_q;
    reg         write_last;

    // input row
    // The pins go straight into registers without reset, so no gate stands
    // between pin and flop. The reset is applied one register later.
    reg rd_valid_pin;
    reg wr_ready_pin;
    reg req_ready_pin;
    reg running;

    always @(posedge clk) begin
        rd_valid_pin  <= mem_rd_valid;
        wr_ready_pin  <= mem_wr_ready;
        req_ready_pin <= mem_req_ready;
    end

    always @(posedge clk) begin
        running <= rst_n;
    end

    assign rd_valid  = rd_valid_pin & running;
    assign wr_ready  = wr_ready_pin & running;
    assign req_ready = req_ready_pin & running;

    always @(posedge clk) begin
        rd_data <= mem_rd_data;
        rd_tag  <= mem_rd_tag;
    end

    // request arbiter
    // A request may leave only when the registered ready (the pin two cycles
    // back) was high. Reads and writes alternate when both are waiting.
    wire both_waiting = read_req & write_req;

    assign write_grant = req_ready & write_req & (~read_req | ~write_last);
    assign read_grant  = req_ready & read_req & ~write_grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_last <= 1'b0;
        end else if (both_waiting & req_ready) begin
            write_last <= write_grant;
        end
    end

    // output row
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_ready_q  <= 1'b0;
            wr_valid_q  <= 1'b0;
            req_valid_q <= 1'b0;
            req_write_q <= 1'b0;
            req_addr_q  <= 28'd0;
            req_len_q   <= 4'd0;
            req_tag_q   <= 8'd0;
        end else begin
            rd_ready_q  <= rd_ready_next;
            wr_valid_q  <= wr_send;
            req_valid_q <= read_grant | write_grant;
            req_write_q <= write_grant;
            req_addr_q  <= write_grant ? write_req_addr : read_req_addr;
            req_len_q   <= write_grant ? write_req_len : read_req_len;
            req_tag_q   <= write_grant ? 8'd0 : read_req_tag;
        end
    end

    always @(posedge clk) begin
        if (wr_send) begin
            wr_data_q <= wr_send_data;
        end
    end

    assign mem_rd_ready  = rd_ready_q;
    assign mem_wr_valid  = wr_valid_q;
    assign mem_wr_data   = wr_data_q;
    assign mem_req_valid = req_valid_q;
    assign mem_req_write = req_write_q;
    assign mem_req_addr  = req_addr_q;
    assign mem_req_len   = req_len_q;
    assign mem_req_tag   = req_tag_q;

endmodule
