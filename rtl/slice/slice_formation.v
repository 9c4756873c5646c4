// -----------------------------------------------------------------------------
// slice_formation.v
// Product formation and record numbering
// -----------------------------------------------------------------------------

module slice_formation #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    // queue head
    input  wire        head_valid,
    input  wire        head_last,
    input  wire [6:0]  head_tile,
    input  wire [11:0] head_row,
    input  wire [31:0] head_a_value,
    input  wire [1:0]  head_b_valid,
    input  wire [23:0] head_b_col,
    input  wire [63:0] head_b_value,
    output wire        pop,

    // control
    input  wire        enable,
    input  wire        room,
    output wire        issue,
    output reg         done,
    output reg  [10:0] record_count,
    output reg  [6:0]  tile_number,

    // digit 0 histogram feed
    output reg  [1:0]  histogram_valid,
    output wire [5:0]  histogram_digit0,
    output wire [5:0]  histogram_digit1,

    // records, three cycles after the feed
    output reg         out_step,
    output reg  [1:0]  out_valid,
    output reg  [23:0] out_key0,
    output reg  [23:0] out_key1,
    output wire [31:0] out_value0,
    output wire [31:0] out_value1,
    output reg  [9:0]  out_position0,
    output reg  [9:0]  out_position1
);

    // Lane entry select
    reg         half;
    wire [1:0]  entry_valid;
    wire [11:0] entry_col0;
    wire [11:0] entry_col1;
    wire [31:0] entry_value0;
    wire [31:0] entry_value1;

    generate
        if (LANES == 2) begin : g_two_lanes
            assign entry_valid = head_b_valid;
            assign entry_col0 = head_b_col[11:0];
            assign entry_col1 = head_b_col[23:12];
            assign entry_value0 = head_b_value[31:0];
            assign entry_value1 = head_b_value[63:32];
            assign pop = issue;
        end else begin : g_one_lane
            // One lane takes entry 0, then entry 1 in the next issue cycle
            assign entry_valid = {1'b0, half ? head_b_valid[1] : head_b_valid[0]};
            assign entry_col0 = half ? head_b_col[23:12] : head_b_col[11:0];
            assign entry_col1 = 12'd0;
            assign entry_value0 = half ? head_b_value[63:32] : head_b_value[31:0];
            assign entry_value1 = 32'd0;
            assign pop = issue & half;
        end
    endgenerate

    assign issue = enable & head_valid & room & ~done;

    // Positions in tile order
    wire [10:0] next_count = record_count + {10'd0, entry_valid[0]} + {10'd0, entry_valid[1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            record_count <= 11'd0;
            half <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= pop & head_last;
            if (done) begin
                record_count <= 11'd0;
            end else if (issue) begin
                record_count <= next_count;
            end
            if (issue && LANES == 1) begin
                half <= ~half;
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            tile_number <= head_tile;
        end
    end

    // Multiplier input stage
    reg         step1;
    reg  [31:0] a_value1;
    reg  [31:0] b_value1_0;
    reg  [31:0] b_value1_1;
    reg  [23:0] key1_0;
    reg  [23:0] key1_1;
    reg  [9:0]  position1_0;
    reg  [9:0]  position1_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            step1 <= 1'b0;
            histogram_valid <= 2'b00;
        end else begin
            step1 <= issue;
            histogram_valid <= issue ? entry_valid : 2'b00;
        end
    end

    // Loaded in every cycle, so the issue decision drives no wide enable.
    // Only step1 and histogram_valid mark a loaded word.
    always @(posedge clk) begin
        a_value1 <= head_a_value;
        b_value1_0 <= entry_value0;
        b_value1_1 <= entry_value1;
        key1_0 <= {head_row, entry_col0};
        key1_1 <= {head_row, entry_col1};
        position1_0 <= record_count[9:0];
        position1_1 <= record_count[9:0] + {9'd0, entry_valid[0]};
    end

    assign histogram_digit0 = key1_0[5:0];
    assign histogram_digit1 = key1_1[5:0];

    // Multipliers
    wire [31:0] product0;
    wire [31:0] product1;

    fp32_mul u_mul0 (
        .clk     (clk),
        .a       (a_value1),
        .b       (b_value1_0),
        .product (product0)
    );

    generate
        if (LANES == 2) begin : g_mul1
            fp32_mul u_mul1 (
                .clk     (clk),
                .a       (a_value1),
                .b       (b_value1_1),
                .product (product1)
            );
        end else begin : g_no_mul1
            assign product1 = 32'd0;
        end
    endgenerate

    assign out_value0 = product0;
    assign out_value1 = product1;

    // Key and position delay to match the multiplier
    reg        step2;
    reg        step3;
    reg [1:0]  valid2;
    reg [1:0]  valid3;
    reg [23:0] key2_0;
    reg [23:0] key2_1;
    reg [23:0] key3_0;
    reg [23:0] key3_1;
    reg [9:0]  position2_0;
    reg [9:0]  position2_1;
    reg [9:0]  position3_0;
    reg [9:0]  position3_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            step2 <= 1'b0;
            step3 <= 1'b0;
            out_step <= 1'b0;
            valid2 <= 2'b00;
            valid3 <= 2'b00;
            out_valid <= 2'b00;
        end else begin
            step2 <= step1;
            step3 <= step2;
            out_step <= step3;
            valid2 <= histogram_valid;
            valid3 <= valid2;
            out_valid <= valid3;
        end
    end

    always @(posedge clk) begin
        key2_0 <= key1_0;
        key2_1 <= key1_1;
        key3_0 <= key2_0;
        key3_1 <= key2_1;
        out_key0 <= key3_0;
        out_key1 <= key3_1;
        position2_0 <= position1_0;
        position2_1 <= position1_1;
        position3_0 <= position2_0;
        position3_1 <= position2_1;
        out_position0 <= position3_0;
        out_position1 <= position3_1;
    end

endmodule
