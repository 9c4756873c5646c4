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
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_word,

    output reg              credit
);

    // The head register is the eighth entry, so formation reads every word
    // field straight from a register.
    localparam BACK = 7;

    reg  [2:0]            write_pointer;
    reg  [2:0]            read_pointer;
    reg  [2:0]            count;
    wire [BACK*WIDTH-1:0] storage;

    wire head_free = ~head_valid | pop;
    wire back_empty = (count == 3'd0);
    wire to_head = in_valid & head_free & back_empty;
    wire to_back = in_valid & ~to_head;
    wire refill = head_free & ~back_empty;

    wire [2:0] write_next = (write_pointer == BACK - 1) ? 3'd0 : write_pointer + 3'd1;
    wire [2:0] read_next = (read_pointer == BACK - 1) ? 3'd0 : read_pointer + 3'd1;

    // Back entries, written straight from the port
    genvar e;
    generate
        for (e = 0; e < BACK; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (to_back & (write_pointer == e)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= in_word;
            end

            assign storage[e*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // Head register
    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (to_head | refill),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    // While the head is loaded, refill is the same as a nonempty back, which
    // keeps the pop decision off the data select.
    always @(posedge head_clk) begin
        head_word <= back_empty ? in_word : storage[read_pointer*WIDTH +: WIDTH];
    end

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
            credit <= 1'b0;
        end else begin
            head_valid <= ~head_free | to_head | refill;
            if (to_back) begin
                write_pointer <= write_next;
            end
            if (refill) begin
                read_pointer <= read_next;
            end
            count <= count + {2'd0, to_back} - {2'd0, refill};
            credit <= pop;
        end
    end

endmodule
