// -----------------------------------------------------------------------------
// fetch.v
// Panel and A stream reads, tag tracking, staging writes
// -----------------------------------------------------------------------------

module fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    // job
    input  wire         job_start,
    input  wire [27:0]  job_b_addr,
    input  wire [10:0]  job_b_count,
    input  wire [27:0]  job_ptr_addr,
    input  wire [8:0]   job_row_count,
    input  wire [27:0]  job_a_addr,
    input  wire [23:0]  job_a_count,
    input  wire [19:0]  job_row_base,
    input  wire [31:0]  job_col_base,

    // read channel port registers
    input  wire         rd_valid,
    input  wire [255:0] rd_data,
    input  wire [7:0]   rd_tag,
    output wire         rd_ready_next,

    // read requests
    output wire         read_req,
    output wire [27:0]  read_req_addr,
    output wire [3:0]   read_req_len,
    output wire [7:0]   read_req_tag,
    input  wire         read_grant,

    // B entry staging write
    output reg          entry_write,
    output reg  [7:0]   entry_address,
    output wire [255:0] entry_data,

    // pointer staging write
    output wire         pointer_write,
    output wire [7:0]   pointer_address,
    output wire [10:0]  pointer_data0,
    output wire [10:0]  pointer_data1,

    // A element stream
    input  wire         element_allow,
    output wire         element_valid,
    output wire [53:0]  element_data,
    output wire         elements_done,
    output reg          panel_loaded,

    // counters
    output reg  [31:0]  count_drop_b,
    output reg  [31:0]  count_stale_tags,
    output wire         error_event
);

    // -------------------------------------------------------------------------
    // Job registers
    // -------------------------------------------------------------------------

    reg [10:0] b_count;
    reg [8:0]  row_count;
    reg [19:0] row_base;
    reg [31:0] col_base;
    reg [7:0]  row_base_next;
    reg [19:0] col_base_next;

    // The window checks compare the upper bits with the base or the base plus
    // one, picked by the borrow of the low twelve bits, to keep them off a
    // full-width subtraction.
    always @(posedge clk) begin
        if (job_start) begin
            b_count       <= job_b_count;
            row_count     <= job_row_count;
            row_base      <= job_row_base;
            col_base      <= job_col_base;
            row_base_next <= job_row_base[19:12] + 8'd1;
            col_base_next <= job_col_base[31:12] + 20'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Read requests
    // -------------------------------------------------------------------------

    reg  [27:0] p_addr;
    reg  [6:0]  p_left;
    reg  [2:0]  p_index;
    reg  [27:0] b_addr;
    reg  [8:0]  b_left;
    reg  [3:0]  b_index;
    reg  [27:0] a_addr;
    reg  [22:0] a_left;
    reg  [2:0]  a_index;
    reg  [2:0]  a_blocks;
    reg  [1:0]  b_run;
    wire        a_retire;

    wire p_want = (p_left != 7'd0);
    wire b_want = (b_left != 9'd0);
    wire a_want = (a_left != 23'd0) & (a_blocks != 3'd4);

    wire [3:0] p_len = (p_left > 7'd8)   ? 4'd7  : p_left[3:0] - 4'd1;
    wire [3:0] b_len = (b_left > 9'd16)  ? 4'd15 : b_left[3:0] - 4'd1;
    wire [3:0] a_len = (a_left > 23'd4)  ? 4'd3  : a_left[3:0] - 4'd1;

    // A pointer beat takes four cycles in the pointer memories, so one pointer
    // request of eight beats goes out after every two entry requests of
    // sixteen. The pointer buffer then drains while the entry beats arrive,
    // and mem_rd_ready stays high through a panel answered in request order.
    wire p_pick = p_want & (~b_want | (b_run == 2'd2));
    wire b_pick = b_want & ~p_pick;
    wire a_pick = ~p_want & ~b_want & a_want;

    assign read_req      = p_want | b_want | a_want;
    assign read_req_addr = p_pick ? p_addr : (b_pick ? b_addr : a_addr);
    assign read_req_len  = p_pick ? p_len : (b_pick ? b_len : a_len);
    assign read_req_tag  = p_pick ? {5'b01000, p_index} : (b_pick ? {4'b0000, b_index} : {5'b10000, a_index});

    wire p_grant = read_grant & p_pick;
    wire b_grant = read_grant & b_pick;
    wire a_grant = read_grant & a_pick;

    wire [9:0]  p_beats = {1'b0, job_row_count} + 10'd8;
    wire [10:0] b_beats = job_b_count + 11'd3;
    wire [24:0] a_beats = {1'b0, job_a_count} + 25'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            p_left   <= 7'd0;
            b_left   <= 9'd0;
            a_left   <= 23'd0;
            a_blocks <= 3'd0;
            b_run    <= 2'd2;
        end else if (job_start) begin
            p_addr   <= job_ptr_addr;
            p_left   <= p_beats[9:3];
            p_index  <= 3'd0;
            b_addr   <= job_b_addr;
            b_left   <= b_beats[10:2];
            b_index  <= 4'd0;
            a_addr   <= job_a_addr;
            a_left   <= a_beats[24:2];
            a_index  <= 3'd0;
            a_blocks <= 3'd0;
            b_run    <= 2'd2;
        end else begin
            if (p_grant) begin
                p_addr  <= p_addr + 28'd8;
                p_left  <= p_left - {3'd0, p_len} - 7'd1;
                p_index <= p_index + 3'd1;
                b_run   <= 2'd0;
            end
            if (b_grant) begin
                b_addr  <= b_addr + 28'd16;
                b_left  <= b_left - {5'd0, b_len} - 9'd1;
                b_index <= b_index + 4'd1;
                b_run   <= (b_run == 2'd2) ? 2'd2 : b_run + 2'd1;
            end
            if (a_grant) begin
                a_addr  <= a_addr + 28'd4;
                a_left  <= a_left - {19'd0, a_len} - 23'd1;
                a_index <= a_index + 3'd1;
            end
            a_blocks <= a_blocks + {2'd0, a_grant} - {2'd0, a_retire};
        end
    end

    // -------------------------------------------------------------------------
    // Tag state
    // -------------------------------------------------------------------------

    reg [15:0] b_busy;
    reg [3:0]  b_last [0:15];
    reg [3:0]  b_beat [0:15];
    reg [7:0]  p_busy;
    reg [2:0]  p_last [0:7];
    reg [2:0]  p_beat [0:7];
    reg [7:0]  a_busy;
    reg [1:0]  a_last [0:7];
    reg [1:0]  a_beat [0:7];

    wire b_tag = (rd_tag[7:4] == 4'b0000);
    wire p_tag = (rd_tag[7:3] == 5'b01000);
    wire a_tag = (rd_tag[7:3] == 5'b10000);

    wire b_hit = rd_valid & b_tag & b_busy[rd_tag[3:0]];
    wire p_hit = rd_valid & p_tag & p_busy[rd_tag[2:0]];
    wire a_hit = rd_valid & a_tag & a_busy[rd_tag[2:0]];
    wire stale = rd_valid & ~b_hit & ~p_hit & ~a_hit;

    wire [3:0] b_position = b_beat[rd_tag[3:0]];
    wire [2:0] p_position = p_beat[rd_tag[2:0]];
    wire [1:0] a_position = a_beat[rd_tag[2:0]];

    wire b_done = (b_position == b_last[rd_tag[3:0]]);
    wire p_done = (p_position == p_last[rd_tag[2:0]]);
    wire a_done = (a_position == a_last[rd_tag[2:0]]);

    always @(posedge clk) begin : tag_busy
        integer t;

        if (!rst_n) begin
            b_busy <= 16'd0;
            p_busy <= 8'd0;
            a_busy <= 8'd0;
        end else begin
            for (t = 0; t < 16; t = t + 1) begin
                if (b_grant && b_index == t) begin
                    b_busy[t] <= 1'b1;
                end else if (b_hit && b_done && rd_tag[3:0] == t) begin
                    b_busy[t] <= 1'b0;
                end
            end
            for (t = 0; t < 8; t = t + 1) begin
                if (p_grant && p_index == t) begin
                    p_busy[t] <= 1'b1;
                end else if (p_hit && p_done && rd_tag[2:0] == t) begin
                    p_busy[t] <= 1'b0;
                end
                if (a_grant && a_index == t) begin
                    a_busy[t] <= 1'b1;
                end else if (a_hit && a_done && rd_tag[2:0] == t) begin
                    a_busy[t] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin : tag_count
        integer t;

        for (t = 0; t < 16; t = t + 1) begin
            if (b_grant && b_index == t) begin
                b_last[t] <= b_len;
                b_beat[t] <= 4'd0;
            end else if (b_hit && rd_tag[3:0] == t) begin
                b_beat[t] <= b_beat[t] + 4'd1;
            end
        end
        for (t = 0; t < 8; t = t + 1) begin
            if (p_grant && p_index == t) begin
                p_last[t] <= p_len[2:0];
                p_beat[t] <= 3'd0;
            end else if (p_hit && rd_tag[2:0] == t) begin
                p_beat[t] <= p_beat[t] + 3'd1;
            end
            if (a_grant && a_index == t) begin
                a_last[t] <= a_len[1:0];
                a_beat[t] <= 2'd0;
            end else if (a_hit && rd_tag[2:0] == t) begin
                a_beat[t] <= a_beat[t] + 2'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Beat conversion
    // -------------------------------------------------------------------------

    reg  [255:0] converted;
    reg  [3:0]   b_dropped;
    wire [7:0]   b_beat_index = {rd_tag[3:0], b_position};

    reg [12:0] column_offset;
    reg [12:0] row_offset;
    reg [9:0]  entry_index;
    reg        in_window;
    reg        used;

    always @(*) begin : conversion
        integer e;

        converted = 256'd0;
        b_dropped = 4'd0;
        for (e = 0; e < 4; e = e + 1) begin
            column_offset = {1'b0, rd_data[64 * e +: 12]} - {1'b0, col_base[11:0]};
            row_offset    = {1'b0, rd_data[64 * e + 44 +: 12]} - {1'b0, row_base[11:0]};
            entry_index   = {b_beat_index, e[1:0]};
            in_window     = (rd_data[64 * e + 12 +: 20] == (column_offset[12] ? col_base_next : col_base[31:12]));
            used          = ({2'b00, rd_data[64 * e + 32 +: 9]} < {2'b00, row_count})
                          & (rd_data[64 * e + 56 +: 8] == (row_offset[12] ? row_base_next : row_base[19:12]));
            b_dropped[e]  = ~in_window & ({1'b0, entry_index} < b_count);
            if (a_tag) begin
                converted[54 * e +: 54] = {used, row_offset[11:0], rd_data[64 * e + 32 +: 9], rd_data[64 * e +: 32]};
            end else if (p_tag) begin
                converted[64 * e +: 64] = rd_data[64 * e +: 64];
            end else begin
                converted[64 * e +: 64] = {rd_data[64 * e + 32 +: 32], ~in_window, 19'd0, column_offset[11:0]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read stage two
    // -------------------------------------------------------------------------

    reg         p_write;
    reg  [5:0]  p_beat_index;
    reg         a_write;
    reg  [3:0]  a_beat_position;
    reg  [3:0]  drop_flags;
    reg         stale_flag;
    reg  [255:0] stage_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_write <= 1'b0;
            p_write     <= 1'b0;
            a_write     <= 1'b0;
            drop_flags  <= 4'd0;
            stale_flag  <= 1'b0;
        end else begin
            entry_write <= b_hit;
            p_write     <= p_hit;
            a_write     <= a_hit;
            drop_flags  <= b_hit ? b_dropped : 4'd0;
            stale_flag  <= stale;
        end
    end

    always @(posedge clk) begin
        if (rd_valid) begin
            entry_address   <= b_beat_index;
            p_beat_index    <= {rd_tag[2:0], p_position};
            a_beat_position <= {rd_tag[1:0], a_position};
            stage_data      <= converted;
        end
    end

    assign entry_data = stage_data;

    // -------------------------------------------------------------------------
    // Pointer holding queue
    // -------------------------------------------------------------------------

    wire [4:0]  pointer_count;
    wire        pointer_idle;
    reg  [87:0] pointer_beat;

    always @(*) begin : pointer_unpack
        integer e;

        for (e = 0; e < 8; e = e + 1) begin
            pointer_beat[11 * e +: 11] = stage_data[32 * e +: 11];
        end
    end

    localparam POINTER_DEPTH = 12;

    pointer_fifo #(
        .DEPTH (POINTER_DEPTH)
    ) u_pointer_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .push          (p_write),
        .push_beat     (p_beat_index),
        .push_pointers (pointer_beat),
        .count         (pointer_count),
        .write         (pointer_write),
        .address       (pointer_address),
        .write_data0   (pointer_data0),
        .write_data1   (pointer_data1),
        .idle          (pointer_idle)
    );

    // Room for four more beats than those received up to two cycles back:
    // the entries less the queue, stage two and the port register.
    wire [4:0] pointer_held = pointer_count + {4'd0, p_write} + {4'd0, rd_valid & p_tag};

    assign rd_ready_next = (pointer_held <= POINTER_DEPTH - 4);

    // -------------------------------------------------------------------------
    // A reorder buffer
    // -------------------------------------------------------------------------

    a_reorder u_reorder (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .job_start      (job_start),
        .job_a_count    (job_a_count),
        .enable         (panel_loaded),
        .write          (a_write),
        .write_position (a_beat_position),
        .write_elements (stage_data[215:0]),
        .element_allow  (element_allow),
        .element_valid  (element_valid),
        .element_data   (element_data),
        .block_retire   (a_retire),
        .elements_done  (elements_done)
    );

    // -------------------------------------------------------------------------
    // Panel state and counters
    // -------------------------------------------------------------------------

    wire panel_busy = p_want | b_want | (b_busy != 16'd0) | (p_busy != 8'd0) | entry_write | p_write | ~pointer_idle;

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            panel_loaded <= 1'b0;
        end else begin
            panel_loaded <= ~panel_busy;
        end
    end

    wire [2:0] drop_total = {2'd0, drop_flags[0]} + {2'd0, drop_flags[1]} + {2'd0, drop_flags[2]} + {2'd0, drop_flags[3]};

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            count_drop_b <= 32'd0;
        end else begin
            count_drop_b <= count_drop_b + {29'd0, drop_total};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_stale_tags <= 32'd0;
        end else if (stale_flag) begin
            count_stale_tags <= count_stale_tags + 32'd1;
        end
    end

    assign error_event = (drop_flags != 4'd0) | stale_flag;

endmodule
