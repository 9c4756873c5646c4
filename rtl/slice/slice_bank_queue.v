// -----------------------------------------------------------------------------
// slice_bank_queue.v
// Bank write queue with two inputs and one memory write
// -----------------------------------------------------------------------------

module slice_bank_queue #(
    parameter BANK  = 0,
    parameter DEPTH = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // destination stage
    input  wire [1:0]  in_valid,
    input  wire [3:0]  in_bank0,
    input  wire [3:0]  in_bank1,
    input  wire [7:0]  in_address0,
    input  wire [7:0]  in_address1,
    input  wire [55:0] in_record0,
    input  wire [55:0] in_record1,
    input  wire        write_set,

    output reg  [3:0]  count,
    output wire        idle,

    // memory write register
    output reg         write_a,
    output reg         write_b,
    output reg  [7:0]  write_address,
    output reg  [55:0] write_record
);

    wire hit0 = in_valid[0] & in_bank0[BANK];
    wire hit1 = in_valid[1] & in_bank1[BANK];

    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;

    wire [3:0] write_next = (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
    wire [3:0] write_second = hit0 ? write_next : write_pointer;
    wire [3:0] write_after = (write_second == DEPTH - 1) ? 4'd0 : write_second + 4'd1;
    wire [3:0] read_next = (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
    wire       drain = (count != 4'd0);

    // Entry storage
    wire [64*DEPTH-1:0] storage;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire        entry_clk;
            wire        take0 = hit0 & (write_pointer == e);
            wire        take1 = hit1 & (write_second == e);
            reg  [63:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take0 | take1),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= take0 ? {in_address0, in_record0} : {in_address1, in_record1};
            end

            assign storage[64*e +: 64] = entry;
        end
    endgenerate

    wire [63:0] head = storage[64*read_pointer +: 64];

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 4'd0;
            write_a <= 1'b0;
            write_b <= 1'b0;
        end else begin
            if (hit1) begin
                write_pointer <= write_after;
            end else if (hit0) begin
                write_pointer <= write_next;
            end
            if (drain) begin
                read_pointer <= read_next;
            end
            count <= count + {3'd0, hit0} + {3'd0, hit1} - {3'd0, drain};
            write_a <= drain & ~write_set;
            write_b <= drain & write_set;
        end
    end

    always @(posedge clk) begin
        if (drain) begin
            write_address <= head[63:56];
            write_record <= head[55:0];
        end
    end

    assign idle = ~drain & ~write_a & ~write_b;

endmodule
