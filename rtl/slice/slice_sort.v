// -----------------------------------------------------------------------------
// slice_sort.v
// Bucket pointers, destination stage and write flow control
// -----------------------------------------------------------------------------

module slice_sort #(
    parameter DEPTH = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // record pairs of a pass
    input  wire         lane_pass,
    input  wire [1:0]   lane_live,
    input  wire [55:0]  lane_record0,
    input  wire [55:0]  lane_record1,
    input  wire [5:0]   lane_digit0,
    input  wire [5:0]   lane_digit1,

    // formed records
    input  wire         form_step,
    input  wire [1:0]   form_valid,
    input  wire [23:0]  form_key0,
    input  wire [23:0]  form_key1,
    input  wire [31:0]  form_value0,
    input  wire [31:0]  form_value1,
    input  wire [9:0]   form_position0,
    input  wire [9:0]   form_position1,

    // pointer load from the histogram prefix
    input  wire         pointer_load,
    input  wire [639:0] pointer_start,

    // flow control
    input  wire         pass_issue,
    input  wire         form_issue,
    input  wire [15:0]  queue_count,
    output wire         room,
    output wire         flight_empty,

    // destination stage
    output reg  [1:0]   out_valid,
    output reg  [3:0]   out_bank0,
    output reg  [3:0]   out_bank1,
    output reg  [7:0]   out_address0,
    output reg  [7:0]   out_address1,
    output reg  [55:0]  out_record0,
    output reg  [55:0]  out_record1
);

    function [1:0] bank_of;
        input [9:0] position;
        begin
            bank_of = position[1:0] + position[3:2] + position[5:4] + position[7:6] + position[9:8];
        end
    endfunction

    // Bucket pointers
    wire       pointer_clk;
    wire [1:0] hit_valid = lane_pass ? lane_live : 2'b00;
    reg  [9:0] pointer [0:63];

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (lane_pass | pointer_load),
        .test_enable (test_enable),
        .gated_clk   (pointer_clk)
    );

    // Each pointer advances by its own hits, so the loop stays within one bucket
    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_pointer
            wire hit0 = hit_valid[0] & (lane_digit0 == b);
            wire hit1 = hit_valid[1] & (lane_digit1 == b);

            always @(posedge pointer_clk) begin
                if (pointer_load) begin
                    pointer[b] <= pointer_start[10*b +: 10];
                end else begin
                    pointer[b] <= pointer[b] + {8'd0, hit0 & hit1, hit0 ^ hit1};
                end
            end
        end
    endgenerate

    // Pointer read stage
    reg        read_valid;
    reg [1:0]  read_live;
    reg [55:0] read_record0;
    reg [55:0] read_record1;
    reg [9:0]  read_pointer0;
    reg [9:0]  read_pointer1;
    reg        read_same;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= lane_pass;
        end
    end

    always @(posedge clk) begin
        if (lane_pass) begin
            read_live <= lane_live;
            read_record0 <= lane_record0;
            read_record1 <= lane_record1;
            read_pointer0 <= pointer[lane_digit0];
            read_pointer1 <= pointer[lane_digit1];
            read_same <= (lane_digit0 == lane_digit1);
        end
    end

    // Destination stage: second record of a shared bucket takes the next position
    wire [9:0]  pass_position0 = read_pointer0;
    wire [9:0]  pass_position1 = read_same ? read_pointer0 + 10'd1 : read_pointer1;
    wire [9:0]  position0 = read_valid ? pass_position0 : form_position0;
    wire [9:0]  position1 = read_valid ? pass_position1 : form_position1;
    wire [55:0] record0 = read_valid ? read_record0 : {form_key0, form_value0};
    wire [55:0] record1 = read_valid ? read_record1 : {form_key1, form_value1};
    wire [1:0]  valid = read_valid ? read_live : (form_step ? form_valid : 2'b00);
    wire        step = read_valid | form_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 2'b00;
        end else begin
            out_valid <= valid;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            out_bank0 <= 4'd1 << bank_of(position0);
            out_bank1 <= 4'd1 << bank_of(position1);
            out_address0 <= position0[9:2];
            out_address1 <= position1[9:2];
            out_record0 <= record0;
            out_record1 <= record1;
        end
    end

    // Steps in flight, from issue to the queue write
    reg       out_step;
    reg [3:0] flight;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_step <= 1'b0;
            flight <= 4'd0;
        end else begin
            out_step <= step;
            flight <= flight + {3'd0, pass_issue} + {3'd0, form_issue} - {3'd0, out_step};
        end
    end

    assign flight_empty = (flight == 4'd0);

    // Queue room: every step in flight may put two records into one queue,
    // and a queue drains one per cycle once it holds any, so it can grow by
    // at most one per step beyond max(count, 1).
    wire [3:0] room_bank;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_room
            wire [3:0] held = queue_count[4*k +: 4];
            wire [4:0] need = {1'b0, held} + {1'b0, flight};
            assign room_bank[k] = (need <= DEPTH - 1) & ({1'b0, flight} <= DEPTH - 2);
        end
    endgenerate

    assign room = &room_bank;

endmodule
