// -----------------------------------------------------------------------------
// slice_sequencer.v
// Tile sequence: formation, four passes, compress
// -----------------------------------------------------------------------------

module slice_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // formation
    output wire        form_enable,
    input  wire        form_done,
    input  wire [10:0] form_count,
    input  wire [6:0]  form_tile,

    // write side
    input  wire        flight_empty,
    input  wire        queues_idle,
    output reg         write_set,

    // histogram
    output wire        scan_start,
    input  wire        pointer_load,

    // reader
    input  wire        reader_busy,
    output wire        reader_start,
    output wire        reader_compress,
    output wire        reader_set,
    output wire [10:0] reader_count,
    output wire [1:0]  reader_pass,
    output wire [6:0]  reader_tile,

    output reg         release_pulse
);

    localparam FORM       = 3'd0;
    localparam FORM_DRAIN = 3'd1;
    localparam LOAD_WAIT  = 3'd2;
    localparam PASS       = 3'd3;
    localparam PASS_DRAIN = 3'd4;
    localparam FINAL      = 3'd5;

    reg [2:0]  state;
    reg [1:0]  pass;
    reg        tile_set;
    reg        loaded;
    reg [10:0] count;
    reg [6:0]  tile;

    wire pass_go = (state == LOAD_WAIT) & loaded & queues_idle & flight_empty & ~reader_busy;
    wire pass_end = (state == PASS_DRAIN) & flight_empty;
    wire tile_end = (state == FINAL) & queues_idle;

    assign form_enable = (state == FORM);
    assign scan_start = ((state == FORM_DRAIN) & flight_empty) | (pass_end & (pass != 2'd3));

    // Passes alternate between the sets and end in the formation set
    assign reader_start = pass_go | tile_end;
    assign reader_compress = tile_end;
    assign reader_set = tile_end ? tile_set : tile_set ^ pass[0];
    assign reader_count = count;
    assign reader_pass = pass;
    assign reader_tile = tile;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= FORM;
            pass <= 2'd0;
            tile_set <= 1'b0;
            write_set <= 1'b0;
            loaded <= 1'b0;
            release_pulse <= 1'b0;
        end else begin
            release_pulse <= tile_end;

            if (pointer_load) begin
                loaded <= 1'b1;
            end else if (scan_start) begin
                loaded <= 1'b0;
            end

            case (state)
                FORM: begin
                    if (form_done) begin
                        state <= FORM_DRAIN;
                    end
                end
                FORM_DRAIN: begin
                    if (flight_empty) begin
                        state <= LOAD_WAIT;
                    end
                end
                LOAD_WAIT: begin
                    if (pass_go) begin
                        write_set <= ~(tile_set ^ pass[0]);
                        state <= PASS;
                    end
                end
                PASS: begin
                    if (!reader_busy) begin
                        state <= PASS_DRAIN;
                    end
                end
                PASS_DRAIN: begin
                    if (flight_empty) begin
                        pass <= pass + 2'd1;
                        state <= (pass == 2'd3) ? FINAL : LOAD_WAIT;
                    end
                end
                FINAL: begin
                    if (queues_idle) begin
                        tile_set <= ~tile_set;
                        write_set <= ~tile_set;
                        state <= FORM;
                    end
                end
                default: begin
                    state <= FORM;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (form_done) begin
            count <= form_count;
            tile <= form_tile;
        end
    end

endmodule
