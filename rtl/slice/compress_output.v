// -----------------------------------------------------------------------------
// compress_output.v
// C word buffer and output port of compress
// -----------------------------------------------------------------------------

module compress_output #(
    parameter COMMIT_DELAY = 13
) (
    input  wire         clk,
    input  wire         rst_n,

    // place reservation, one cycle ahead of the allocation
    input  wire         reserve,
    output wire         room,

    // allocation of the next place in order
    input  wire         allocate,
    input  wire [1:0]   allocate_valid,
    input  wire [23:0]  allocate_key0,
    input  wire [23:0]  allocate_key1,
    input  wire [6:0]   allocate_tile,
    input  wire         allocate_done,
    output wire [3:0]   allocate_index,

    // values known when the group is formed
    input  wire         early_write0,
    input  wire         early_write1,
    input  wire [3:0]   early_index,
    input  wire [31:0]  early_value0,
    input  wire [31:0]  early_value1,

    // entry 0 values from the finishing adders
    input  wire         late_write,
    input  wire [3:0]   late_index,
    input  wire [31:0]  late_value,

    // C output
    output wire [1:0]   cout_valid,
    output wire [47:0]  cout_key,
    output wire [63:0]  cout_value,
    output wire [6:0]   cout_tile,
    output wire         cout_done,
    input  wire         cout_ready
);

    localparam DEPTH = 16;

    // ==========================================================================
    // Storage
    // ==========================================================================

    reg [1:0]  slot_valid [0:DEPTH-1];
    reg [47:0] slot_key   [0:DEPTH-1];
    reg [31:0] slot_value0 [0:DEPTH-1];
    reg [31:0] slot_value1 [0:DEPTH-1];
    reg [6:0]  slot_tile  [0:DEPTH-1];
    reg        slot_done  [0:DEPTH-1];

    // pointers with a wrap bit, so that a full buffer differs from an empty one
    reg [4:0]  write_pointer;
    reg [4:0]  commit_pointer;
    reg [4:0]  read_pointer;
    reg [4:0]  reserved;

    always @(posedge clk) begin
        if (allocate) begin
            slot_valid[write_pointer[3:0]] <= allocate_valid;
            slot_key[write_pointer[3:0]] <= {allocate_key1, allocate_key0};
            slot_tile[write_pointer[3:0]] <= allocate_tile;
            slot_done[write_pointer[3:0]] <= allocate_done;
        end
        if (early_write0) begin
            slot_value0[early_index] <= early_value0;
        end
        if (early_write1) begin
            slot_value1[early_index] <= early_value1;
        end
        if (late_write) begin
            slot_value0[late_index] <= late_value;
        end
    end

    assign allocate_index = write_pointer[3:0];
    assign room = (reserved != DEPTH);

    // Every allocated place is complete COMMIT_DELAY cycles later, when the
    // last finishing sum has been written.
    reg [COMMIT_DELAY-1:0] commit_line;

    // ==========================================================================
    // Output port
    // ==========================================================================

    reg        ready_q;
    reg        done_pending;
    reg [1:0]  valid_q;
    reg [47:0] key_q;
    reg [63:0] value_q;
    reg [6:0]  tile_q;
    reg        done_q;

    // A word that closes a tile is followed by one idle cycle, in which
    // cout_done pulses while cout_tile still names that tile.
    wire pop = (read_pointer != commit_pointer) & ready_q & ~done_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            commit_pointer <= 5'd0;
            read_pointer <= 5'd0;
            reserved <= 5'd0;
            commit_line <= {COMMIT_DELAY{1'b0}};
            ready_q <= 1'b0;
            done_pending <= 1'b0;
            valid_q <= 2'b00;
            done_q <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {4'd0, allocate};
            commit_line <= {commit_line[COMMIT_DELAY-2:0], allocate};
            commit_pointer <= commit_pointer + {4'd0, commit_line[COMMIT_DELAY-1]};
            read_pointer <= read_pointer + {4'd0, pop};
            reserved <= reserved + {4'd0, reserve} - {4'd0, pop};
            ready_q <= cout_ready;
            done_pending <= pop & slot_done[read_pointer[3:0]];
            valid_q <= pop ? slot_valid[read_pointer[3:0]] : 2'b00;
            done_q <= done_pending;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            key_q <= slot_key[read_pointer[3:0]];
            value_q <= {slot_value1[read_pointer[3:0]], slot_value0[read_pointer[3:0]]};
            tile_q <= slot_tile[read_pointer[3:0]];
        end
    end

    assign cout_valid = valid_q;
    assign cout_key = key_q;
    assign cout_value = value_q;
    assign cout_tile = tile_q;
    assign cout_done = done_q;

endmodule
