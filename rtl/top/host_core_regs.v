// -----------------------------------------------------------------------------
// host_core_regs.v
// Job and status registers, core side of handshake
// -----------------------------------------------------------------------------

module host_core_regs (
    input  wire        clk,
    input  wire        core_rst_n,

    // handshake from the fabric side
    input  wire        core_request,
    input  wire [5:0]  core_index,
    input  wire [31:0] core_write_data,
    input  wire        core_write,
    output wire        core_acknowledge,
    output wire [31:0] core_read_data,
    output wire        core_error,
    output wire        core_alive,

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
    input  wire [31:0] count_c_entries,
    input  wire [31:0] count_c_beats,
    input  wire [31:0] count_drop_b,
    input  wire [31:0] count_drop_a,
    input  wire [31:0] count_stale_tags,
    input  wire [31:0] count_tiles
);

    // ------------------------------------------------------------------------
    // Register map, word index
    // ------------------------------------------------------------------------
    localparam [5:0] INDEX_CTRL       = 6'd1;
    localparam [5:0] INDEX_STATUS     = 6'd2;
    localparam [5:0] INDEX_B_ADDR     = 6'd8;
    localparam [5:0] INDEX_B_COUNT    = 6'd9;
    localparam [5:0] INDEX_PTR_ADDR   = 6'd10;
    localparam [5:0] INDEX_ROW_COUNT  = 6'd11;
    localparam [5:0] INDEX_A_ADDR     = 6'd12;
    localparam [5:0] INDEX_A_COUNT    = 6'd13;
    localparam [5:0] INDEX_ROW_BASE   = 6'd14;
    localparam [5:0] INDEX_COL_BASE   = 6'd15;
    localparam [5:0] INDEX_C_ADDR     = 6'd16;
    localparam [5:0] INDEX_C_COUNT    = 6'd20;
    localparam [5:0] INDEX_C_BEATS    = 6'd21;
    localparam [5:0] INDEX_DROP_B     = 6'd22;
    localparam [5:0] INDEX_DROP_A     = 6'd23;
    localparam [5:0] INDEX_STALE_TAGS = 6'd24;
    localparam [5:0] INDEX_TILES      = 6'd25;

    reg         acknowledge;
    reg         alive;
    reg         start;
    reg         done;
    reg  [31:0] read_hold;
    reg         error_hold;
    reg  [31:0] read_value;

    reg  [27:0] b_addr;
    reg  [10:0] b_count;
    reg  [27:0] ptr_addr;
    reg  [8:0]  row_count;
    reg  [27:0] a_addr;
    reg  [23:0] a_count;
    reg  [19:0] row_base;
    reg  [31:0] col_base;
    reg  [27:0] c_addr;

    wire        request_sync;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (core_request),
        .data_out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------
    // The holding register is sampled only in the cycle of take, when it has
    // been stable since before the request edge reached the synchronizer.
    wire take = request_sync & ~acknowledge;

    wire job_target = (core_index == INDEX_CTRL) |
                      ((core_index >= INDEX_B_ADDR) & (core_index <= INDEX_C_ADDR));

    // start counts as busy for the cycle before the datapath raises job_busy
    wire refuse = core_write & job_target & (job_busy | start);
    wire store  = take & core_write & ~refuse;

    // ------------------------------------------------------------------------
    // Handshake and status
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
            alive       <= 1'b0;
            start       <= 1'b0;
            done        <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            alive       <= 1'b1;
            start       <= store & (core_index == INDEX_CTRL) & core_write_data[0];
            done        <= (done & ~start) | job_done;
        end
    end

    // ------------------------------------------------------------------------
    // Job registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!core_rst_n) begin
            b_addr    <= 28'd0;
            b_count   <= 11'd0;
            ptr_addr  <= 28'd0;
            row_count <= 9'd0;
            a_addr    <= 28'd0;
            a_count   <= 24'd0;
            row_base  <= 20'd0;
            col_base  <= 32'd0;
            c_addr    <= 28'd0;
        end else if (store) begin
            case (core_index)
                INDEX_B_ADDR:    b_addr    <= core_write_data[27:0];
                INDEX_B_COUNT:   b_count   <= core_write_data[10:0];
                INDEX_PTR_ADDR:  ptr_addr  <= core_write_data[27:0];
                INDEX_ROW_COUNT: row_count <= core_write_data[8:0];
                INDEX_A_ADDR:    a_addr    <= core_write_data[27:0];
                INDEX_A_COUNT:   a_count   <= core_write_data[23:0];
                INDEX_ROW_BASE:  row_base  <= core_write_data[19:0];
                INDEX_COL_BASE:  col_base  <= core_write_data;
                INDEX_C_ADDR:    c_addr    <= core_write_data[27:0];
                default:         ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read data holding register
    // ------------------------------------------------------------------------
    always @(*) begin
        case (core_index)
            INDEX_STATUS:     read_value = {30'd0, done, job_busy};
            INDEX_B_ADDR:     read_value = {4'd0, b_addr};
            INDEX_B_COUNT:    read_value = {21'd0, b_count};
            INDEX_PTR_ADDR:   read_value = {4'd0, ptr_addr};
            INDEX_ROW_COUNT:  read_value = {23'd0, row_count};
            INDEX_A_ADDR:     read_value = {4'd0, a_addr};
            INDEX_A_COUNT:    read_value = {8'd0, a_count};
            INDEX_ROW_BASE:   read_value = {12'd0, row_base};
            INDEX_COL_BASE:   read_value = col_base;
            INDEX_C_ADDR:     read_value = {4'd0, c_addr};
            INDEX_C_COUNT:    read_value = count_c_entries;
            INDEX_C_BEATS:    read_value = count_c_beats;
            INDEX_DROP_B:     read_value = count_drop_b;
            INDEX_DROP_A:     read_value = count_drop_a;
            INDEX_STALE_TAGS: read_value = count_stale_tags;
            INDEX_TILES:      read_value = count_tiles;
            default:          read_value = 32'd0;
        endcase
    end

    // no reset: held from take until the acknowledge falls
    always @(posedge clk) begin
        if (take) begin
            read_hold  <= read_value;
            error_hold <= refuse;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign core_acknowledge = acknowledge;
    assign core_read_data   = read_hold;
    assign core_error       = error_hold;
    assign core_alive       = alive;

    assign job_b_addr    = b_addr;
    assign job_b_count   = b_count;
    assign job_ptr_addr  = ptr_addr;
    assign job_row_count = row_count;
    assign job_a_addr    = a_addr;
    assign job_a_count   = a_count;
    assign job_row_base  = row_base;
    assign job_col_base  = col_base;
    assign job_c_addr    = c_addr;
    assign job_start     = start;

endmodule
