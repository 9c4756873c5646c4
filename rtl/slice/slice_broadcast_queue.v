// -----------------------------------------------------------------------------
// slice_broadcast_queue.v
// Eight-entry broadcast word queue with credit return
// -----------------------------------------------------------------------------

module slice_broadcast_queue #(
    parameter WIDTH = 142
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,

    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_word,

    output reg              credit
);

    reg  [2:0]         write_pointer;
    reg  [2:0]         read_pointer;
    reg  [3:0]         count;
    wire [8*WIDTH-1:0] storage;

    // Entry storage, written straight from the port
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid & (write_pointer == e)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= in_word;
            end

            assign storage[e*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            credit <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, in_valid} - {3'd0, pop};
            credit <= pop;
        end
    end

    assign head_valid = (count != 4'd0);
    assign head_word = storage[read_pointer*WIDTH +: WIDTH];

endmodule
