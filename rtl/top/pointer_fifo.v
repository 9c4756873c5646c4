// -----------------------------------------------------------------------------
// pointer_fifo.v
// Row pointer beat holding queue and SRAM writer
// -----------------------------------------------------------------------------

module pointer_fifo #(
    parameter DEPTH = 12
) (
    input  wire        clk,
    input  wire        rst_n,

    // beats from the read stage
    input  wire        push,
    input  wire [5:0]  push_beat,
    input  wire [87:0] push_pointers,
    output wire [4:0]  count,

    // pointer SRAM write
    output reg         write,
    output reg  [7:0]  address,
    output reg  [10:0] write_data0,
    output reg  [10:0] write_data1,
    output wire        idle
);

    wire [94*DEPTH-1:0] entries;
    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [4:0]  fill;
    reg  [1:0]  phase;

    wire pop = (fill != 5'd0) & (phase == 2'd3);

    // The entries are on the free clock. With a clock gate each, their
    // subtrees start at one spot of the top's south band, which overflows
    // the global routes there.
    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
            reg [93:0] entry;

            always @(posedge clk) begin
                if (push && write_ptr == g) begin
                    entry <= {push_beat, push_pointers};
                end
            end

            assign entries[94 * g +: 94] = entry;
        end
    endgenerate

    // queue pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            fill      <= 5'd0;
            phase     <= 2'd0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
            end
            fill <= fill + {4'd0, push} - {4'd0, pop};
            if (fill != 5'd0) begin
                phase <= phase + 2'd1;
            end
        end
    end

    // one pointer pair per cycle
    wire [93:0] head      = entries[94 * read_ptr +: 94];
    wire [21:0] head_pair = head[22 * phase +: 22];

    always @(posedge clk) begin
        if (!rst_n) begin
            write <= 1'b0;
        end else begin
            write <= (fill != 5'd0);
        end
    end

    always @(posedge clk) begin
        if (fill != 5'd0) begin
            address     <= {head[93:88], phase};
            write_data0 <= head_pair[10:0];
            write_data1 <= head_pair[21:11];
        end
    end

    assign count = fill;
    assign idle  = (fill == 5'd0) & ~write;

endmodule
