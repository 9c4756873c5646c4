// -----------------------------------------------------------------------------
// spgemm.v
// Engine top: memory ports, staging, broadcast, gather
// -----------------------------------------------------------------------------

module spgemm (
    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // read data channel
    input  wire         mem_rd_valid,
    input  wire [255:0] mem_rd_data,
    input  wire [7:0]   mem_rd_tag,
    output wire         mem_rd_ready,

    // write data channel
    output wire         mem_wr_valid,
    output wire [255:0] mem_wr_data,
    input  wire         mem_wr_ready,

    // request channel
    output wire         mem_req_valid,
    output wire         mem_req_write,
    output wire [27:0]  mem_req_addr,
    output wire [3:0]   mem_req_len,
    output wire [7:0]   mem_req_tag,
    input  wire         mem_req_ready,

    // fabric clock and reset
    input  wire         hclk,
    input  wire         hresetn,

    // AHB-Lite slave
    input  wire         ahb_sel,
    input  wire [31:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [2:0]   ahb_burst,
    input  wire [3:0]   ahb_prot,
    input  wire         ahb_ready,
    input  wire [31:0]  ahb_wdata,
    output wire [31:0]  ahb_rdata,
    output wire         ahb_readyout,
    output wire         ahb_resp,

    // interrupt
    output wire         irq,

    // scan
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,
    input  wire         scan_en,
    input  wire         test_mode
);

    // Placeholder body: ports only
    assign scan_out = 20'd0;

endmodule
