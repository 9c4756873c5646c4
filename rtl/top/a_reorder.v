// -----------------------------------------------------------------------------
// a_reorder.v
// A element reorder buffer and in-order reader
// -----------------------------------------------------------------------------

module a_reorder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    // job
    input  wire         job_start,
    input  wire [23:0]  job_a_count,
    input  wire         enable,

    // beats from the read stage
    input  wire         write,
    input  wire [3:0]   write_position,
    input  wire [215:0] write_elements,

    // element stream
    input  wire         element_allow,
    output reg          element_valid,
    output reg  [53:0]  element_data,
    output reg          block_retire,
    output wire         elements_done
);

    // 16 beats of 4 elements, element e at position e mod 64
    wire [216*16-1:0] beats;
    reg  [15:0]  beat_valid;
    reg  [23:0]  remaining;
    reg  [5:0]   position;
    wire [15:0]  beat_clk;

    // storage, one clock gate per beat
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_beat
            clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_position == g)),
                .test_enable (scan_en | test_mode),
                .gated_clk   (beat_clk[g])
            );

            reg [215:0] elements;

            always @(posedge beat_clk[g]) begin
                elements <= write_elements;
            end

            assign beats[216 * g +: 216] = elements;
        end
    endgenerate

    // in-order read
    wire         last_element = (remaining == 24'd1);
    wire         read         = enable & element_allow & (remaining != 24'd0) & beat_valid[position[5:2]];
    wire [215:0] read_beat    = beats[216 * position[5:2] +: 216];
    wire         beat_end     = (position[1:0] == 2'd3) | last_element;
    wire         block_end    = (position[3:0] == 4'd15) | last_element;

    always @(posedge clk) begin
        if (!rst_n) begin
            remaining     <= 24'd0;
            position      <= 6'd0;
            element_valid <= 1'b0;
            block_retire  <= 1'b0;
        end else if (job_start) begin
            remaining     <= job_a_count;
            position      <= 6'd0;
            element_valid <= 1'b0;
            block_retire  <= 1'b0;
        end else begin
            element_valid <= read;
            block_retire  <= read & block_end;
            if (read) begin
                remaining <= remaining - 24'd1;
                position  <= position + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (read) begin
            element_data <= read_beat[54 * position[1:0] +: 54];
        end
    end

    // beat arrival and release
    always @(posedge clk) begin : beat_state
        integer i;

        if (!rst_n || job_start) begin
            beat_valid <= 16'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (write && write_position == i) begin
                    beat_valid[i] <= 1'b1;
                end else if (read && beat_end && position[5:2] == i) begin
                    beat_valid[i] <= 1'b0;
                end
            end
        end
    end

    assign elements_done = (remaining == 24'd0);

endmodule
