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

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    wire core_sync_n;
    wire hsync_n;
    wire hrst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .sync_n    (),
        .rst_n     (core_sync_n)
    );

    reset_sync u_fabric_reset_sync (
        .clk       (hclk),
        .arst_n    (hresetn),
        .test_mode (test_mode),
        .sync_n    (hsync_n),
        .rst_n     (hrst_n)
    );

    // The top logic takes its reset from the same pipeline depth as the
    // slices, so that both leave and enter reset on one edge and no credit,
    // release or C word crosses between a reset side and a running side.
    // The reset reaches these registers four edges after rst_n falls and six
    // or seven after it rises, so a 16-cycle rst_n holds all core logic in
    // reset for at least 15 cycles and releases it within the 12 allowed.
    reg       reset_stage;
    reg       core_rst_n;
    reg [3:0] slice_rst_n;

    always @(posedge clk) begin
        reset_stage <= core_sync_n;
        core_rst_n  <= reset_stage;
        slice_rst_n <= {4{reset_stage}};
    end

    // -------------------------------------------------------------------------
    // Registers and job control
    // -------------------------------------------------------------------------

    wire [27:0] job_b_addr;
    wire [10:0] job_b_count;
    wire [27:0] job_ptr_addr;
    wire [8:0]  job_row_count;
    wire [27:0] job_a_addr;
    wire [23:0] job_a_count;
    wire [19:0] job_row_base;
    wire [31:0] job_col_base;
    wire [27:0] job_c_addr;
    wire        job_start;
    wire        job_busy;
    wire        job_done;
    wire        fetch_error;
    wire        broadcast_error;
    wire [31:0] count_c_entries;
    wire [31:0] count_c_beats;
    wire [31:0] count_drop_b;
    wire [31:0] count_drop_a;
    wire [31:0] count_stale_tags;
    wire [31:0] count_tiles;

    host_if u_host_if (
        .hclk             (hclk),
        .hsync_n          (hsync_n),
        .hrst_n           (hrst_n),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_burst        (ahb_burst),
        .ahb_prot         (ahb_prot),
        .ahb_ready        (ahb_ready),
        .ahb_wdata        (ahb_wdata),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .irq              (irq),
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
        .job_error        (fetch_error | broadcast_error),
        .count_c_entries  (count_c_entries),
        .count_c_beats    (count_c_beats),
        .count_drop_b     (count_drop_b),
        .count_drop_a     (count_drop_a),
        .count_stale_tags (count_stale_tags),
        .count_tiles      (count_tiles)
    );

    // -------------------------------------------------------------------------
    // Memory port registers
    // -------------------------------------------------------------------------

    wire         rd_valid;
    wire [255:0] rd_data;
    wire [7:0]   rd_tag;
    wire         rd_ready_next;
    wire         wr_ready;
    wire         req_ready;
    wire         wr_send;
    wire [255:0] wr_send_data;
    wire         read_req;
    wire [27:0]  read_req_addr;
    wire [3:0]   read_req_len;
    wire [7:0]   read_req_tag;
    wire         read_grant;
    wire         write_req;
    wire [27:0]  write_req_addr;
    wire [3:0]   write_req_len;
    wire         write_grant;

    mem_ports u_ports (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .mem_rd_valid   (mem_rd_valid),
        .mem_rd_data    (mem_rd_data),
        .mem_rd_tag     (mem_rd_tag),
        .mem_rd_ready   (mem_rd_ready),
        .mem_wr_valid   (mem_wr_valid),
        .mem_wr_data    (mem_wr_data),
        .mem_wr_ready   (mem_wr_ready),
        .mem_req_valid  (mem_req_valid),
        .mem_req_write  (mem_req_write),
        .mem_req_addr   (mem_req_addr),
        .mem_req_len    (mem_req_len),
        .mem_req_tag    (mem_req_tag),
        .mem_req_ready  (mem_req_ready),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_tag         (rd_tag),
        .wr_ready       (wr_ready),
        .req_ready      (req_ready),
        .rd_ready_next  (rd_ready_next),
        .wr_send        (wr_send),
        .wr_send_data   (wr_send_data),
        .read_req       (read_req),
        .read_req_addr  (read_req_addr),
        .read_req_len   (read_req_len),
        .read_req_tag   (read_req_tag),
        .read_grant     (read_grant),
        .write_req      (write_req),
        .write_req_addr (write_req_addr),
        .write_req_len  (write_req_len),
        .write_grant    (write_grant)
    );

    // -------------------------------------------------------------------------
    // Fetch and staging
    // -------------------------------------------------------------------------

    wire         entry_write;
    wire [7:0]   entry_write_address;
    wire [255:0] entry_write_data;
    wire         pointer_write;
    wire [7:0]   pointer_write_address;
    wire [10:0]  pointer_write_data0;
    wire [10:0]  pointer_write_data1;
    wire         element_allow;
    wire         element_valid;
    wire [53:0]  element_data;
    wire         elements_done;
    wire         panel_loaded;
    wire [3:0]   entry_read;
    wire [31:0]  entry_read_address;
    wire [255:0] entry_read_data;
    wire         pointer_read;
    wire [7:0]   pointer_read_address0;
    wire [7:0]   pointer_read_address1;
    wire [31:0]  pointer_read_data0;
    wire [31:0]  pointer_read_data1;

    fetch u_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .job_start        (job_start),
        .job_b_addr       (job_b_addr),
        .job_b_count      (job_b_count),
        .job_ptr_addr     (job_ptr_addr),
        .job_row_count    (job_row_count),
        .job_a_addr       (job_a_addr),
        .job_a_count      (job_a_count),
        .job_row_base     (job_row_base),
        .job_col_base     (job_col_base),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .rd_tag           (rd_tag),
        .rd_ready_next    (rd_ready_next),
        .read_req         (read_req),
        .read_req_addr    (read_req_addr),
        .read_req_len     (read_req_len),
        .read_req_tag     (read_req_tag),
        .read_grant       (read_grant),
        .entry_write      (entry_write),
        .entry_address    (entry_write_address),
        .entry_data       (entry_write_data),
        .pointer_write    (pointer_write),
        .pointer_address  (pointer_write_address),
        .pointer_data0    (pointer_write_data0),
        .pointer_data1    (pointer_write_data1),
        .element_allow    (element_allow),
        .element_valid    (element_valid),
        .element_data     (element_data),
        .elements_done    (elements_done),
        .panel_loaded     (panel_loaded),
        .count_drop_b     (count_drop_b),
        .count_stale_tags (count_stale_tags),
        .error_event      (fetch_error)
    );

    staging u_staging (
        .clk                   (clk),
        .entry_write           (entry_write),
        .entry_write_address   (entry_write_address),
        .entry_write_data      (entry_write_data),
        .entry_read            (entry_read),
        .entry_read_address    (entry_read_address),
        .entry_read_data       (entry_read_data),
        .pointer_write         (pointer_write),
        .pointer_write_address (pointer_write_address),
        .pointer_write_data0   (pointer_write_data0),
        .pointer_write_data1   (pointer_write_data1),
        .pointer_read          (pointer_read),
        .pointer_read_address0 (pointer_read_address0),
        .pointer_read_address1 (pointer_read_address1),
        .pointer_read_data0    (pointer_read_data0),
        .pointer_read_data1    (pointer_read_data1)
    );

    // -------------------------------------------------------------------------
    // Broadcast
    // -------------------------------------------------------------------------

    wire        bus_valid;
    wire [1:0]  bus_slice;
    wire        bus_last;
    wire [6:0]  bus_tile;
    wire [11:0] bus_row;
    wire [31:0] bus_a_value;
    wire [1:0]  bus_b_valid;
    wire [23:0] bus_b_col;
    wire [63:0] bus_b_value;
    wire [3:0]  slice_credit;
    wire [3:0]  slice_release;
    wire        tile_open;
    wire [1:0]  tile_slice;
    wire        broadcast_done;

    broadcaster u_broadcaster (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .job_start        (job_start),
        .panel_loaded     (panel_loaded),
        .element_allow    (element_allow),
        .element_valid    (element_valid),
        .element_data     (element_data),
        .elements_done    (elements_done),
        .pointer_read     (pointer_read),
        .pointer_address0 (pointer_read_address0),
        .pointer_address1 (pointer_read_address1),
        .pointer_data0    (pointer_read_data0),
        .pointer_data1    (pointer_read_data1),
        .entry_read       (entry_read),
        .entry_address    (entry_read_address),
        .entry_data       (entry_read_data),
        .bus_valid        (bus_valid),
        .bus_slice        (bus_slice),
        .bus_last         (bus_last),
        .bus_tile         (bus_tile),
        .bus_row          (bus_row),
        .bus_a_value      (bus_a_value),
        .bus_b_valid      (bus_b_valid),
        .bus_b_col        (bus_b_col),
        .bus_b_value      (bus_b_value),
        .slice_credit     (slice_credit),
        .slice_release    (slice_release),
        .tile_open        (tile_open),
        .tile_slice       (tile_slice),
        .broadcast_done   (broadcast_done),
        .count_drop_a     (count_drop_a),
        .count_tiles      (count_tiles),
        .error_event      (broadcast_error)
    );

    // -------------------------------------------------------------------------
    // Slice pair repeaters
    // -------------------------------------------------------------------------

    wire [3:0]   bcast_valid;
    wire [1:0]   bcast_last;
    wire [13:0]  bcast_tile;
    wire [23:0]  bcast_row;
    wire [63:0]  bcast_a_value;
    wire [3:0]   bcast_b_valid;
    wire [47:0]  bcast_b_col;
    wire [127:0] bcast_b_value;
    wire [3:0]   bcast_credit;
    wire [3:0]   bcast_release;
    wire [7:0]   cout_valid;
    wire [191:0] cout_key;
    wire [255:0] cout_value;
    wire [27:0]  cout_tile;
    wire [3:0]   cout_done;
    wire [3:0]   cout_ready;
    wire [7:0]   word_valid;
    wire [191:0] word_key;
    wire [255:0] word_value;
    wire [27:0]  word_tile;
    wire [3:0]   word_done;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_pair
            slice_repeater #(
                .PAIR (p)
            ) u_repeater (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .bus_valid     (bus_valid),
                .bus_slice     (bus_slice),
                .bus_last      (bus_last),
                .bus_tile      (bus_tile),
                .bus_row       (bus_row),
                .bus_a_value   (bus_a_value),
                .bus_b_valid   (bus_b_valid),
                .bus_b_col     (bus_b_col),
                .bus_b_value   (bus_b_value),
                .bcast_valid   (bcast_valid[2 * p +: 2]),
                .bcast_last    (bcast_last[p]),
                .bcast_tile    (bcast_tile[7 * p +: 7]),
                .bcast_row     (bcast_row[12 * p +: 12]),
                .bcast_a_value (bcast_a_value[32 * p +: 32]),
                .bcast_b_valid (bcast_b_valid[2 * p +: 2]),
                .bcast_b_col   (bcast_b_col[24 * p +: 24]),
                .bcast_b_value (bcast_b_value[64 * p +: 64]),
                .bcast_credit  (bcast_credit[2 * p +: 2]),
                .bcast_release (bcast_release[2 * p +: 2]),
                .cout_valid    (cout_valid[4 * p +: 4]),
                .cout_key      (cout_key[96 * p +: 96]),
                .cout_value    (cout_value[128 * p +: 128]),
                .cout_tile     (cout_tile[14 * p +: 14]),
                .cout_done     (cout_done[2 * p +: 2]),
                .credit_return (slice_credit[2 * p +: 2]),
                .release_return (slice_release[2 * p +: 2]),
                .word_valid    (word_valid[4 * p +: 4]),
                .word_key      (word_key[96 * p +: 96]),
                .word_value    (word_value[128 * p +: 128]),
                .word_tile     (word_tile[14 * p +: 14]),
                .done          (word_done[2 * p +: 2])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Slices
    // -------------------------------------------------------------------------

    spgemm_slice u_slice0 (
        .clk           (clk),
        .rst_n         (slice_rst_n[0]),
        .bcast_valid   (bcast_valid[0]),
        .bcast_last    (bcast_last[0]),
        .bcast_tile    (bcast_tile[6:0]),
        .bcast_row     (bcast_row[11:0]),
        .bcast_a_value (bcast_a_value[31:0]),
        .bcast_b_valid (bcast_b_valid[1:0]),
        .bcast_b_col   (bcast_b_col[23:0]),
        .bcast_b_value (bcast_b_value[63:0]),
        .bcast_credit  (bcast_credit[0]),
        .bcast_release (bcast_release[0]),
        .cout_valid    (cout_valid[1:0]),
        .cout_key      (cout_key[47:0]),
        .cout_value    (cout_value[63:0]),
        .cout_tile     (cout_tile[6:0]),
        .cout_done     (cout_done[0]),
        .cout_ready    (cout_ready[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    spgemm_slice u_slice1 (
        .clk           (clk),
        .rst_n         (slice_rst_n[1]),
        .bcast_valid   (bcast_valid[1]),
        .bcast_last    (bcast_last[0]),
        .bcast_tile    (bcast_tile[6:0]),
        .bcast_row     (bcast_row[11:0]),
        .bcast_a_value (bcast_a_value[31:0]),
        .bcast_b_valid (bcast_b_valid[1:0]),
        .bcast_b_col   (bcast_b_col[23:0]),
        .bcast_b_value (bcast_b_value[63:0]),
        .bcast_credit  (bcast_credit[1]),
        .bcast_release (bcast_release[1]),
        .cout_valid    (cout_valid[3:2]),
        .cout_key      (cout_key[95:48]),
        .cout_value    (cout_value[127:64]),
        .cout_tile     (cout_tile[13:7]),
        .cout_done     (cout_done[1]),
        .cout_ready    (cout_ready[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    spgemm_slice u_slice2 (
        .clk           (clk),
        .rst_n         (slice_rst_n[2]),
        .bcast_valid   (bcast_valid[2]),
        .bcast_last    (bcast_last[1]),
        .bcast_tile    (bcast_tile[13:7]),
        .bcast_row     (bcast_row[23:12]),
        .bcast_a_value (bcast_a_value[63:32]),
        .bcast_b_valid (bcast_b_valid[3:2]),
        .bcast_b_col   (bcast_b_col[47:24]),
        .bcast_b_value (bcast_b_value[127:64]),
        .bcast_credit  (bcast_credit[2]),
        .bcast_release (bcast_release[2]),
        .cout_valid    (cout_valid[5:4]),
        .cout_key      (cout_key[143:96]),
        .cout_value    (cout_value[191:128]),
        .cout_tile     (cout_tile[20:14]),
        .cout_done     (cout_done[2]),
        .cout_ready    (cout_ready[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    spgemm_slice u_slice3 (
        .clk           (clk),
        .rst_n         (slice_rst_n[3]),
        .bcast_valid   (bcast_valid[3]),
        .bcast_last    (bcast_last[1]),
        .bcast_tile    (bcast_tile[13:7]),
        .bcast_row     (bcast_row[23:12]),
        .bcast_a_value (bcast_a_value[63:32]),
        .bcast_b_valid (bcast_b_valid[3:2]),
        .bcast_b_col   (bcast_b_col[47:24]),
        .bcast_b_value (bcast_b_value[127:64]),
        .bcast_credit  (bcast_credit[3]),
        .bcast_release (bcast_release[3]),
        .cout_valid    (cout_valid[7:6]),
        .cout_key      (cout_key[191:144]),
        .cout_value    (cout_value[255:192]),
        .cout_tile     (cout_tile[27:21]),
        .cout_done     (cout_done[3]),
        .cout_ready    (cout_ready[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16])
    );

    // -------------------------------------------------------------------------
    // Gather
    // -------------------------------------------------------------------------

    gather u_gather (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .job_start       (job_start),
        .job_c_addr      (job_c_addr),
        .broadcast_done  (broadcast_done),
        .job_busy        (job_busy),
        .job_done        (job_done),
        .tile_open       (tile_open),
        .tile_slice      (tile_slice),
        .word_valid      (word_valid),
        .word_key        (word_key),
        .word_value      (word_value),
        .word_tile       (word_tile),
        .word_done       (word_done),
        .cout_ready      (cout_ready),
        .write_req       (write_req),
        .write_req_addr  (write_req_addr),
        .write_req_len   (write_req_len),
        .write_grant     (write_grant),
        .wr_ready        (wr_ready),
        .wr_send         (wr_send),
        .wr_send_data    (wr_send_data),
        .count_c_entries (count_c_entries),
        .count_c_beats   (count_c_beats)
    );

    // top chains are stitched by the flow
    assign scan_out[3:0] = 4'b0000;

endmodule
