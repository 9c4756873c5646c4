// -----------------------------------------------------------------------------
// broadcaster.v
// Row pointer lookahead, tile assignment and broadcast words
// -----------------------------------------------------------------------------

module broadcaster (
    input  wire         clk,
    input  wire         rst_n,

    // job
    input  wire         job_start,
    input  wire         panel_loaded,

    // A element stream
    output wire         element_allow,
    input  wire         element_valid,
    input  wire [53:0]  element_data,
    input  wire         elements_done,

    // pointer SRAM read
    output reg          pointer_read,
    output reg  [7:0]   pointer_address0,
    output reg  [7:0]   pointer_address1,
    input  wire [31:0]  pointer_data0,
    input  wire [31:0]  pointer_data1,

    // entry SRAM read
    output reg  [3:0]   entry_read,
    output reg  [31:0]  entry_address,
    input  wire [255:0] entry_data,

    // bus word after the SRAM output register
    output wire         bus_valid,
    output wire [1:0]   bus_slice,
    output wire         bus_last,
    output wire [6:0]   bus_tile,
    output wire [11:0]  bus_row,
    output wire [31:0]  bus_a_value,
    output wire [1:0]   bus_b_valid,
    output wire [23:0]  bus_b_col,
    output wire [63:0]  bus_b_value,

    // returns from the slice repeaters
    input  wire [3:0]   slice_credit,
    input  wire [3:0]   slice_release,

    // tile events
    output reg          tile_open,
    output reg  [1:0]   tile_slice,
    output wire         broadcast_done,

    // counters
    output reg  [31:0]  count_drop_a,
    output reg  [31:0]  count_tiles,
    output reg          error_event
);

    // -------------------------------------------------------------------------
    // Element intake
    // -------------------------------------------------------------------------

    // used flag, row offset, k and value
    wire        element_used  = element_data[53];
    wire [11:0] element_row   = element_data[52:41];
    wire [8:0]  element_k     = element_data[40:32];
    wire [31:0] element_value = element_data[31:0];

    // An element is counted from intake until its row leaves the head, five
    // cycles, and the read that brings it is not yet counted. Six in flight
    // keep one row per cycle, and the head and the five-entry queue hold them.
    reg  [2:0]  lookahead;
    wire [2:0]  lookahead_held = lookahead + {2'd0, element_valid};
    wire        lookup_start   = element_valid & element_used;
    wire        drop           = element_valid & ~element_used;

    assign element_allow = (lookahead_held < 3'd6);

    // -------------------------------------------------------------------------
    // Pointer lookup
    // -------------------------------------------------------------------------

    reg         p0_valid;
    reg         p0_odd;
    reg  [11:0] p0_row;
    reg  [31:0] p0_value;
    reg         p1_valid;
    reg         p1_odd;
    reg  [11:0] p1_row;
    reg  [31:0] p1_value;
    reg         p2_valid;
    reg  [10:0] p2_start;
    reg  [10:0] p2_end;
    wire [10:0] p2_left = p2_end - p2_start;
    reg  [11:0] p2_row;
    reg  [31:0] p2_value;

    wire [8:0] k_next = element_k + 9'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer_read <= 1'b0;
            p0_valid     <= 1'b0;
            p1_valid     <= 1'b0;
            p2_valid     <= 1'b0;
        end else begin
            pointer_read <= lookup_start;
            p0_valid     <= lookup_start;
            p1_valid     <= p0_valid;
            p2_valid     <= p1_valid;
        end
    end

    always @(posedge clk) begin
        if (lookup_start) begin
            pointer_address0 <= k_next[8:1];
            pointer_address1 <= element_k[8:1];
            p0_odd           <= element_k[0];
            p0_row           <= element_row;
            p0_value         <= element_value;
        end
        if (p0_valid) begin
            p1_odd   <= p0_odd;
            p1_row   <= p0_row;
            p1_value <= p0_value;
        end
        if (p1_valid) begin
            p2_start <= p1_odd ? pointer_data1[10:0] : pointer_data0[10:0];
            p2_end   <= p1_odd ? pointer_data0[10:0] : pointer_data1[10:0];
            p2_row   <= p1_row;
            p2_value <= p1_value;
        end
    end

    wire p2_push  = p2_valid & (p2_end > p2_start);
    wire p2_empty = p2_valid & ~(p2_end > p2_start);

    // -------------------------------------------------------------------------
    // Row queue and head
    // -------------------------------------------------------------------------

    reg  [65:0] queue [0:4];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [2:0]  queue_count;

    reg         head_valid;
    reg  [10:0] head_cur;
    reg  [10:0] head_left;
    reg  [11:0] head_row;
    reg  [31:0] head_value;

    wire        issue;
    wire        row_end;
    wire [1:0]  word_entries;
    wire        head_pop    = issue & row_end;
    wire        head_open   = ~head_valid | head_pop;
    wire        queue_empty = (queue_count == 3'd0);
    wire        from_queue  = head_open & ~queue_empty;
    wire        bypass      = head_open & queue_empty & p2_push;
    wire        queue_push  = p2_push & ~bypass;
    wire [65:0] queue_front = queue[queue_read];

    // The slot is written for every lookup, and kept only when pushed. It is
    // always free because six elements in flight fill the head and the queue.
    always @(posedge clk) begin
        if (p2_valid) begin
            queue[queue_write] <= {p2_value, p2_row, p2_left, p2_start};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 3'd0;
            head_valid  <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_write <= (queue_write == 3'd4) ? 3'd0 : queue_write + 3'd1;
            end
            if (from_queue) begin
                queue_read <= (queue_read == 3'd4) ? 3'd0 : queue_read + 3'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, from_queue};
            if (head_open) begin
                head_valid <= from_queue | bypass;
            end
        end
    end

    always @(posedge clk) begin
        if (from_queue) begin
            head_cur   <= queue_front[10:0];
            head_left  <= queue_front[21:11];
            head_row   <= queue_front[33:22];
            head_value <= queue_front[65:34];
        end else if (bypass) begin
            head_cur   <= p2_start;
            head_left  <= p2_left;
            head_row   <= p2_row;
            head_value <= p2_value;
        end else if (issue) begin
            head_cur   <= head_cur + {9'd0, word_entries};
            head_left  <= head_left - {9'd0, word_entries};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            lookahead <= 3'd0;
        end else begin
            lookahead <= lookahead + {2'd0, lookup_start} - {2'd0, p2_empty} - {2'd0, head_pop};
        end
    end

    // -------------------------------------------------------------------------
    // Stream end
    // -------------------------------------------------------------------------

    reg stream_done;

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            stream_done <= 1'b0;
        end else begin
            stream_done <= panel_loaded & elements_done & ~element_valid & ~p0_valid & ~p1_valid & ~p2_valid & queue_empty;
        end
    end

    assign broadcast_done = stream_done & ~head_valid;

    // -------------------------------------------------------------------------
    // Tile assignment and credits
    // -------------------------------------------------------------------------

    reg        tile_active;
    reg [9:0]  tile_slots;
    reg [6:0]  tile_number;
    reg [1:0]  owner;
    reg [3:0]  slice_free;
    reg [3:0]  credit [0:3];

    wire [1:0] owner1 = owner + 2'd1;
    wire [1:0] owner2 = owner + 2'd2;
    wire [1:0] owner3 = owner + 2'd3;
    wire [1:0] next_owner = slice_free[owner1] ? owner1 : (slice_free[owner2] ? owner2 : (slice_free[owner3] ? owner3 : owner));
    wire       any_free   = (slice_free != 4'd0);
    wire [1:0] target     = tile_active ? owner : next_owner;
    wire       target_ok  = tile_active | any_free;
    wire       credit_ok  = (credit[target] != 4'd0);

    // -------------------------------------------------------------------------
    // Word formation
    // -------------------------------------------------------------------------

    wire        two_left   = (head_left != 11'd1);
    wire        two_room   = ~tile_active | (tile_slots != 10'h3FF);
    wire        pair       = two_left & two_room;
    wire        tile_full  = tile_active & ((tile_slots == 10'h3FF) | (pair & (tile_slots == 10'h3FE)));
    wire        next_row   = ~queue_empty | p2_push;
    wire        close_ok   = ~row_end | next_row | stream_done;

    assign word_entries = pair ? 2'd2 : 2'd1;
    assign row_end      = pair ? (head_left == 11'd2) : (head_left == 11'd1);
    assign issue        = head_valid & close_ok & target_ok & credit_ok;

    wire        last       = tile_full | (row_end & ~next_row);
    wire [9:0]  cur        = head_cur[9:0];
    wire [9:0]  cur_next   = cur + 10'd1;
    wire [9:0]  even_index = cur[0] ? cur_next : cur;
    wire [9:0]  odd_index  = cur[0] ? cur : cur_next;

    // -------------------------------------------------------------------------
    // E0: entry SRAM address and credit spend
    // -------------------------------------------------------------------------

    reg         e0_valid;
    reg  [1:0]  e0_slice;
    reg         e0_last;
    reg  [6:0]  e0_tile;
    reg  [11:0] e0_row;
    reg  [31:0] e0_value;
    reg         e0_pair;
    reg         e0_swap;
    reg         e0_even_high;
    reg         e0_odd_high;

    always @(posedge clk) begin : e0_control
        integer m;

        if (!rst_n) begin
            e0_valid   <= 1'b0;
            entry_read <= 4'd0;
        end else begin
            e0_valid <= issue;
            for (m = 0; m < 4; m = m + 1) begin
                entry_read[m] <= issue & ((cur[1:0] == m) | (pair & (cur_next[1:0] == m)));
            end
        end
    end

    always @(posedge clk) begin : e0_address
        integer m;

        if (issue) begin
            for (m = 0; m < 4; m = m + 1) begin
                entry_address[8 * m +: 8] <= (cur[1:0] == m) ? cur[9:2] : cur_next[9:2];
            end
            e0_slice     <= target;
            e0_last      <= last;
            e0_tile      <= tile_number;
            e0_row       <= head_row;
            e0_value     <= head_value;
            e0_pair      <= pair;
            e0_swap      <= cur[0];
            e0_even_high <= even_index[1];
            e0_odd_high  <= odd_index[1];
        end
    end

    // tile state
    wire opening = issue & ~tile_active;

    always @(posedge clk) begin : tile_state
        integer m;

        if (!rst_n) begin
            tile_active <= 1'b0;
            tile_slots  <= 10'd0;
            tile_number <= 7'd0;
            owner       <= 2'd3;
            slice_free  <= 4'hF;
            tile_open   <= 1'b0;
            tile_slice  <= 2'd0;
        end else begin
            tile_open  <= opening;
            tile_slice <= target;
            if (job_start) begin
                tile_number <= 7'd0;
            end else if (issue & last) begin
                tile_number <= tile_number + 7'd1;
            end
            if (issue) begin
                tile_active <= ~last;
                tile_slots  <= (tile_active ? tile_slots : 10'd0) + {8'd0, word_entries};
            end
            if (opening) begin
                owner <= next_owner;
            end
            for (m = 0; m < 4; m = m + 1) begin
                if (opening && next_owner == m) begin
                    slice_free[m] <= 1'b0;
                end else if (slice_release[m]) begin
                    slice_free[m] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin : credit_count
        integer m;

        for (m = 0; m < 4; m = m + 1) begin
            if (!rst_n) begin
                credit[m] <= 4'd8;
            end else begin
                credit[m] <= credit[m] - {3'd0, issue & (target == m)} + {3'd0, slice_credit[m]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // E1: SRAM access
    // -------------------------------------------------------------------------

    reg         e1_valid;
    reg  [1:0]  e1_slice;
    reg         e1_last;
    reg  [6:0]  e1_tile;
    reg  [11:0] e1_row;
    reg  [31:0] e1_value;
    reg         e1_pair;
    reg         e1_swap;
    reg         e1_even_high;
    reg         e1_odd_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= e0_valid;
        end
    end

    always @(posedge clk) begin
        if (e0_valid) begin
            e1_slice     <= e0_slice;
            e1_last      <= e0_last;
            e1_tile      <= e0_tile;
            e1_row       <= e0_row;
            e1_value     <= e0_value;
            e1_pair      <= e0_pair;
            e1_swap      <= e0_swap;
            e1_even_high <= e0_even_high;
            e1_odd_high  <= e0_odd_high;
        end
    end

    // -------------------------------------------------------------------------
    // E2: SRAM output register
    // -------------------------------------------------------------------------

    reg         e2_valid;
    reg  [1:0]  e2_slice;
    reg         e2_last;
    reg  [6:0]  e2_tile;
    reg  [11:0] e2_row;
    reg  [31:0] e2_value;
    reg         e2_pair;
    reg         e2_swap;
    reg  [44:0] e2_even;
    reg  [44:0] e2_odd;

    // value, drop flag and column offset of each SRAM word
    wire [44:0] ram_entry0 = {entry_data[63:31],  entry_data[11:0]};
    wire [44:0] ram_entry1 = {entry_data[127:95], entry_data[75:64]};
    wire [44:0] ram_entry2 = {entry_data[191:159], entry_data[139:128]};
    wire [44:0] ram_entry3 = {entry_data[255:223], entry_data[203:192]};

    always @(posedge clk) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    always @(posedge clk) begin
        if (e1_valid) begin
            e2_slice <= e1_slice;
            e2_last  <= e1_last;
            e2_tile  <= e1_tile;
            e2_row   <= e1_row;
            e2_value <= e1_value;
            e2_pair  <= e1_pair;
            e2_swap  <= e1_swap;
            e2_even  <= e1_even_high ? ram_entry2 : ram_entry0;
            e2_odd   <= e1_odd_high ? ram_entry3 : ram_entry1;
        end
    end

    // entry order on the bus
    wire [44:0] first  = e2_swap ? e2_odd : e2_even;
    wire [44:0] second = (e2_swap ? e2_even : e2_odd) & {45{e2_pair}};

    assign bus_valid   = e2_valid;
    assign bus_slice   = e2_slice;
    assign bus_last    = e2_last;
    assign bus_tile    = e2_tile;
    assign bus_row     = e2_row;
    assign bus_a_value = e2_value;
    assign bus_b_valid = {e2_pair & ~second[12], ~first[12]};
    assign bus_b_col   = {second[11:0], first[11:0]};
    assign bus_b_value = {second[44:13], first[44:13]};

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    // counted a cycle late from the registered events
    always @(posedge clk) begin
        if (!rst_n) begin
            error_event <= 1'b0;
        end else begin
            error_event <= drop;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            count_drop_a <= 32'd0;
            count_tiles  <= 32'd0;
        end else begin
            if (error_event) begin
                count_drop_a <= count_drop_a + 32'd1;
            end
            if (tile_open) begin
                count_tiles <= count_tiles + 32'd1;
            end
        end
    end

endmodule
