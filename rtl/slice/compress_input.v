// -----------------------------------------------------------------------------
// compress_input.v
// Sorted pair word queue with lookahead for compress
// -----------------------------------------------------------------------------

module compress_input #(
    parameter DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst_n,

    // sorted pair words
    input  wire         pair_valid,
    input  wire [1:0]   pair_live,
    input  wire [23:0]  pair_key0,
    input  wire [23:0]  pair_key1,
    input  wire [31:0]  pair_value0,
    input  wire [31:0]  pair_value1,
    input  wire         pair_last,
    input  wire [6:0]   pair_tile,
    output wire         pair_room,

    // head word and the first key of the word behind it
    output wire         head_valid,
    output wire [1:0]   head_live,
    output wire [23:0]  head_key0,
    output wire [23:0]  head_key1,
    output wire [31:0]  head_value0,
    output wire [31:0]  head_value1,
    output wire         head_last,
    output wire [6:0]   head_tile,
    output wire         next_valid,
    output wire [23:0]  next_key0,
    input  wire         take
);

    localparam WIDTH = 122;

    // Room is reported only while nine places are free after this cycle:
    // one for a word that may arrive while the flag is read and eight for
    // the words the sender can still have in flight.
    localparam ROOM_LIMIT = DEPTH - 9;

    // ==========================================================================
    // Shift queue, head at entry 0
    // ==========================================================================

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [4:0]       count;
    reg             room;

    wire [WIDTH-1:0] incoming = {pair_tile, pair_last, pair_live, pair_key1, pair_key0, pair_value1, pair_value0};
    wire             pop = take & (count != 5'd0);
    wire [4:0]       count_next = count + {4'd0, pair_valid} - {4'd0, pop};

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (pop) begin
                if (pair_valid && ({27'd0, count} == i + 1)) begin
                    entry[i] <= incoming;
                end else if (i < DEPTH - 1) begin
                    entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
                end
            end else if (pair_valid && ({27'd0, count} == i)) begin
                entry[i] <= incoming;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 5'd0;
            room <= 1'b0;
        end else begin
            count <= count_next;
            room <= (count_next <= ROOM_LIMIT);
        end
    end

    assign pair_room = room;

    // ==========================================================================
    // Head and lookahead
    // ==========================================================================

    assign head_valid = (count != 5'd0);
    assign {head_tile, head_last, head_live, head_key1, head_key0, head_value1, head_value0} = entry[0];
    assign next_valid = (count >= 5'd2);
    assign next_key0 = entry[1][87:64];

endmodule
