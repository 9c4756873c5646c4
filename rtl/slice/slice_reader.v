// -----------------------------------------------------------------------------
// slice_reader.v
// Record pair reader for passes and compress
// -----------------------------------------------------------------------------

module slice_reader (
    input  wire         clk,
    input  wire         rst_n,

    // start of a read sweep
    input  wire         start,
    input  wire         start_compress,
    input  wire         start_set,
    input  wire [10:0]  start_count,
    input  wire [1:0]   start_pass,
    input  wire [6:0]   start_tile,
    output reg          busy,

    // flow control
    input  wire         pass_room,
    input  wire         pair_room,
    output wire         pass_issue,

    // memory read ports
    output reg  [7:0]   read_address,
    output reg  [3:0]   read_enable_a,
    output reg  [3:0]   read_enable_b,
    input  wire [255:0] read_data_a,
    input  wire [255:0] read_data_b,

    // record pair stage
    output reg          lane_pass,
    output reg          lane_compress,
    output reg  [1:0]   lane_live,
    output reg          lane_last,
    output reg  [55:0]  lane_record0,
    output reg  [55:0]  lane_record1,
    output reg  [5:0]   lane_digit0,
    output reg  [5:0]   lane_digit1,
    output reg  [5:0]   lane_next_digit0,
    output reg  [5:0]   lane_next_digit1,
    output reg          lane_count_next,
    output reg  [6:0]   lane_tile
);

    function [1:0] bank_of;
        input [9:0] position;
        begin
            bank_of = position[1:0] + position[3:2] + position[5:4] + position[7:6] + position[9:8];
        end
    endfunction

    // Sweep state
    reg        compress_mode;
    reg        set;
    reg [10:0] count;
    reg [1:0]  pass;
    reg [6:0]  tile;
    reg [8:0]  index;
    reg [8:0]  last_index;
    reg        pair_room_held;

    // An empty tile still sends one word to compress, a pass reads nothing
    wire [9:0] pair_total = start_count[10:1] + {9'd0, start_count[0]};
    wire       start_empty = (start_count == 11'd0);
    wire       room = compress_mode ? pair_room_held : pass_room;
    wire       go = busy & room;
    wire       last = (index == last_index);

    assign pass_issue = go & ~compress_mode;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pair_room_held <= 1'b0;
        end else begin
            pair_room_held <= pair_room;
            if (start) begin
                busy <= start_compress | ~start_empty;
            end else if (go && last) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            compress_mode <= start_compress;
            set <= start_set;
            count <= start_count;
            pass <= start_pass;
            last_index <= start_empty ? 9'd0 : pair_total[8:0] - 9'd1;
        end
    end

    // Pass sweeps can start while compress words are still in flight
    always @(posedge clk) begin
        if (start && start_compress) begin
            tile <= start_tile;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            index <= 9'd0;
        end else if (go) begin
            index <= index + 9'd1;
        end
    end

    // Issue: both positions of a pair share one address
    wire [1:0] first_bank = bank_of({index, 1'b0});
    wire [1:0] second_bank = first_bank + 2'd1;
    wire       live0 = (count != 11'd0);
    wire       live1 = live0 & ~(last & count[0]);
    wire [3:0] first_hot = 4'd1 << first_bank;
    wire [3:0] second_hot = 4'd1 << second_bank;
    wire [3:0] enable_hot = (live0 ? first_hot : 4'd0) | (live1 ? second_hot : 4'd0);

    reg        address_valid;
    reg        address_compress;
    reg        address_set;
    reg [1:0]  address_live;
    reg [1:0]  address_bank;
    reg        address_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable_a <= 4'd0;
            read_enable_b <= 4'd0;
            address_valid <= 1'b0;
        end else begin
            read_enable_a <= (go & ~set) ? enable_hot : 4'd0;
            read_enable_b <= (go & set) ? enable_hot : 4'd0;
            address_valid <= go;
        end
    end

    always @(posedge clk) begin
        if (go) begin
            read_address <= index[8:1];
            address_compress <= compress_mode;
            address_set <= set;
            address_live <= {live1, live0};
            address_bank <= first_bank;
            address_last <= last;
        end
    end

    // Memory access cycle
    reg        access_valid;
    reg        access_compress;
    reg        access_set;
    reg [1:0]  access_live;
    reg [1:0]  access_bank;
    reg        access_last;
    reg [3:0]  access_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_enable <= 4'd0;
        end else begin
            access_valid <= address_valid;
            access_enable <= read_enable_a | read_enable_b;
        end
    end

    always @(posedge clk) begin
        if (address_valid) begin
            access_compress <= address_compress;
            access_set <= address_set;
            access_live <= address_live;
            access_bank <= address_bank;
            access_last <= address_last;
        end
    end

    // Memory output registers
    reg        output_valid;
    reg        output_compress;
    reg [1:0]  output_live;
    reg [1:0]  output_bank;
    reg        output_last;
    reg [55:0] bank_record [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            output_compress <= access_compress;
            output_live <= access_live;
            output_bank <= access_bank;
            output_last <= access_last;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank_record
            always @(posedge clk) begin
                if (access_enable[k]) begin
                    bank_record[k] <= access_set ? read_data_b[64*k +: 56] : read_data_a[64*k +: 56];
                end
            end
        end
    endgenerate

    // Pair stage: lane select and digit extraction
    wire [55:0] record0 = bank_record[output_bank];
    wire [55:0] record1 = bank_record[output_bank + 2'd1];
    wire [4:0]  shift = {2'b00, pass, 1'b0} + {1'b0, pass, 2'b00};
    wire [4:0]  next_shift = shift + 5'd6;
    wire [23:0] key0 = record0[55:32];
    wire [23:0] key1 = record1[55:32];
    wire [23:0] digits0 = key0 >> shift;
    wire [23:0] digits1 = key1 >> shift;
    wire [23:0] next_digits0 = key0 >> next_shift;
    wire [23:0] next_digits1 = key1 >> next_shift;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_pass <= 1'b0;
            lane_compress <= 1'b0;
        end else begin
            lane_pass <= output_valid & ~output_compress;
            lane_compress <= output_valid & output_compress;
        end
    end

    always @(posedge clk) begin
        if (output_valid) begin
            lane_live <= output_live;
            lane_last <= output_last;
            lane_record0 <= record0;
            lane_record1 <= record1;
            lane_digit0 <= digits0[5:0];
            lane_digit1 <= digits1[5:0];
            lane_next_digit0 <= next_digits0[5:0];
            lane_next_digit1 <= next_digits1[5:0];
            lane_count_next <= (pass != 2'd3);
            lane_tile <= tile;
        end
    end

endmodule
