// -----------------------------------------------------------------------------
// host_if.v
// Host register interface across the fabric and core clocks
// -----------------------------------------------------------------------------

module host_if (
    input  wire        hclk,
    input  wire        hsync_n,
    input  wire        hrst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    // AHB-Lite slave
    input  wire        ahb_sel,
    input  wire [31:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire [2:0]  ahb_burst,
    input  wire [3:0]  ahb_prot,
    input  wire        ahb_ready,
    input  wire [31:0] ahb_wdata,
    output wire [31:0] ahb_rdata,
    output wire        ahb_readyout,
    output wire        ahb_resp,
    output wire        irq,

    // job registers
    output wire [27:0] job_b_addr,
    output wire [10:0] job_b_count,
    output wire [27:0] job_ptr_addr,
    output wire [8:0]  job_row_count,
    output wire [27:0] job_a_addr,
    output wire [23:0] job_a_count,
    output wire [19:0] job_row_base,
    output wire [31:0] job_col_base,
    output wire [27:0] job_c_addr,
    output wire        job_start,

    // datapath status
    input  wire        job_busy,
    input  wire        job_done,
    input  wire        job_error,
    input  wire [31:0] count_c_entries,
    input  wire [31:0] count_c_beats,
    input  wire [31:0] count_drop_b,
    input  wire [31:0] count_drop_a,
    input  wire [31:0] count_stale_tags,
    input  wire [31:0] count_tiles
);

    wire [1:0]  irq_status;
    wire [1:0]  irq_enable;
    wire        irq_status_write;
    wire        irq_enable_write;

    wire        core_request;
    wire [5:0]  core_index;
    wire [31:0] core_write_data;
    wire        core_write;
    wire        core_acknowledge;
    wire [31:0] core_read_data;
    wire        core_error;
    wire        core_alive;

    wire        event_request;
    wire        event_done;
    wire        event_error;
    wire        event_acknowledge;

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------
    ahb_slave u_ahb_slave (
        .hclk             (hclk),
        .hsync_n          (hsync_n),
        .hrst_n           (hrst_n),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr[7:0]),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_ready        (ahb_ready),
        .ahb_wdata        (ahb_wdata),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .irq_status       (irq_status),
        .irq_enable       (irq_enable),
        .irq_status_write (irq_status_write),
        .irq_enable_write (irq_enable_write),
        .core_request     (core_request),
        .core_index       (core_index),
        .core_write_data  (core_write_data),
        .core_write       (core_write),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data),
        .core_error       (core_error),
        .core_alive       (core_alive)
    );

    host_irq u_host_irq (
        .hclk              (hclk),
        .hrst_n            (hrst_n),
        .event_request     (event_request),
        .event_done        (event_done),
        .event_error       (event_error),
        .event_acknowledge (event_acknowledge),
        .status_write      (irq_status_write),
        .enable_write      (irq_enable_write),
        .write_data        (ahb_wdata[1:0]),
        .irq_status        (irq_status),
        .irq_enable        (irq_enable),
        .irq               (irq)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    host_core_regs u_host_core_regs (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_request     (core_request),
        .core_index       (core_index),
        .core_write_data  (core_write_data),
        .core_write       (core_write),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data),
        .core_error       (core_error),
        .core_alive       (core_alive),
        .job_b_addr       (job_b_addr),
        .job_b_count      (job_b_count),
        .job_ptr_addr     (job_ptr_addr),
        .job_row_count    (job_row_count),
        .job_a_addr       (job_a_addr),
        .job_a_count      (job_a_count),
        .job_row_base     (job_row_base),
        .job_col_base     (job_col_base),
        .job_c_addr       (job_c_addr),
        .job_start        (job_start),
        .job_busy         (job_busy),
        .job_done         (job_done),
        .count_c_entries  (count_c_entries),
        .count_c_beats    (count_c_beats),
        .count_drop_b     (count_drop_b),
        .count_drop_a     (count_drop_a),
        .count_stale_tags (count_stale_tags),
        .count_tiles      (count_tiles)
    );

    host_event_send u_host_event_send (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .job_done          (job_done),
        .job_error         (job_error),
        .event_acknowledge (event_acknowledge),
        .event_request     (event_request),
        .event_done        (event_done),
        .event_error       (event_error)
    );

endmodule
