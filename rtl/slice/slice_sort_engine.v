// -----------------------------------------------------------------------------
// slice_sort_engine.v
// Radix pass engine, tile sequencer and pair reader
// -----------------------------------------------------------------------------

module slice_sort_engine #(
    parameter DEPTH = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // formation
    output wire         form_enable,
    output wire         room,
    input  wire         form_issue,
    input  wire         form_done,
    input  wire [10:0]  form_count,
    input  wire [6:0]   form_tile,
    input  wire [1:0]   form_histogram_valid,
    input  wire [5:0]   form_histogram_digit0,
    input  wire [5:0]   form_histogram_digit1,
    input  wire         form_step,
    input  wire [1:0]   form_valid,
    input  wire [23:0]  form_key0,
    input  wire [23:0]  form_key1,
    input  wire [31:0]  form_value0,
    input  wire [31:0]  form_value1,
    input  wire [9:0]   form_position0,
    input  wire [9:0]   form_position1,
    output wire         release_pulse,

    // sorted pairs to compress
    input  wire         pair_room,
    output wire         lane_compress,
    output wire [1:0]   lane_live,
    output wire         lane_last,
    output wire [55:0]  lane_record0,
    output wire [55:0]  lane_record1,
    output wire [6:0]   lane_tile,

    // memory ports, set A and set B
    output wire [7:0]   read_address,
    output wire [3:0]   read_enable_a,
    output wire [3:0]   read_enable_b,
    input  wire [255:0] read_data_a,
    input  wire [255:0] read_data_b,
    output wire [3:0]   write_a,
    output wire [3:0]   write_b,
    output wire [31:0]  write_address,
    output wire [223:0] write_record
);

    // ==========================================================================
    // Sequencer
    // ==========================================================================

    wire        flight_empty;
    wire        queues_idle;
    wire        write_set;
    wire        scan_start;
    wire        pointer_load;
    wire        reader_busy;
    wire        reader_start;
    wire        reader_compress;
    wire        reader_set;
    wire [10:0] reader_count;
    wire [1:0]  reader_pass;
    wire [6:0]  reader_tile;

    slice_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .form_enable     (form_enable),
        .form_done       (form_done),
        .form_count      (form_count),
        .form_tile       (form_tile),
        .flight_empty    (flight_empty),
        .queues_idle     (queues_idle),
        .write_set       (write_set),
        .scan_start      (scan_start),
        .pointer_load    (pointer_load),
        .reader_busy     (reader_busy),
        .reader_start    (reader_start),
        .reader_compress (reader_compress),
        .reader_set      (reader_set),
        .reader_count    (reader_count),
        .reader_pass     (reader_pass),
        .reader_tile     (reader_tile),
        .release_pulse   (release_pulse)
    );

    // ==========================================================================
    // Reader
    // ==========================================================================

    wire         pass_issue;
    wire         lane_pass;
    wire [5:0]   lane_digit0;
    wire [5:0]   lane_digit1;
    wire [5:0]   lane_next_digit0;
    wire [5:0]   lane_next_digit1;
    wire         lane_count_next;

    slice_reader u_reader (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (reader_start),
        .start_compress   (reader_compress),
        .start_set        (reader_set),
        .start_count      (reader_count),
        .start_pass       (reader_pass),
        .start_tile       (reader_tile),
        .busy             (reader_busy),
        .pass_room        (room),
        .pair_room        (pair_room),
        .pass_issue       (pass_issue),
        .read_address     (read_address),
        .read_enable_a    (read_enable_a),
        .read_enable_b    (read_enable_b),
        .read_data_a      (read_data_a),
        .read_data_b      (read_data_b),
        .lane_pass        (lane_pass),
        .lane_compress    (lane_compress),
        .lane_live        (lane_live),
        .lane_last        (lane_last),
        .lane_record0     (lane_record0),
        .lane_record1     (lane_record1),
        .lane_digit0      (lane_digit0),
        .lane_digit1      (lane_digit1),
        .lane_next_digit0 (lane_next_digit0),
        .lane_next_digit1 (lane_next_digit1),
        .lane_count_next  (lane_count_next),
        .lane_tile        (lane_tile)
    );

    // ==========================================================================
    // Histogram
    // ==========================================================================

    wire [639:0] pointer_start;
    wire [1:0]   pass_histogram_valid = (lane_pass & lane_count_next) ? lane_live : 2'b00;

    slice_histogram u_histogram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (form_histogram_valid | pass_histogram_valid),
        .in_digit0   (lane_pass ? lane_next_digit0 : form_histogram_digit0),
        .in_digit1   (lane_pass ? lane_next_digit1 : form_histogram_digit1),
        .scan_start  (scan_start),
        .load        (pointer_load),
        .prefix      (pointer_start)
    );

    // ==========================================================================
    // Bucket pointers and destination stage
    // ==========================================================================

    wire [15:0] queue_count;
    wire [1:0]  sort_valid;
    wire [3:0]  sort_bank0;
    wire [3:0]  sort_bank1;
    wire [7:0]  sort_address0;
    wire [7:0]  sort_address1;
    wire [55:0] sort_record0;
    wire [55:0] sort_record1;

    slice_sort #(
        .DEPTH (DEPTH)
    ) u_sort (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .lane_pass      (lane_pass),
        .lane_live      (lane_live),
        .lane_record0   (lane_record0),
        .lane_record1   (lane_record1),
        .lane_digit0    (lane_digit0),
        .lane_digit1    (lane_digit1),
        .form_step      (form_step),
        .form_valid     (form_valid),
        .form_key0      (form_key0),
        .form_key1      (form_key1),
        .form_value0    (form_value0),
        .form_value1    (form_value1),
        .form_position0 (form_position0),
        .form_position1 (form_position1),
        .pointer_load   (pointer_load),
        .pointer_start  (pointer_start),
        .pass_issue     (pass_issue),
        .form_issue     (form_issue),
        .queue_count    (queue_count),
        .room           (room),
        .flight_empty   (flight_empty),
        .out_valid      (sort_valid),
        .out_bank0      (sort_bank0),
        .out_bank1      (sort_bank1),
        .out_address0   (sort_address0),
        .out_address1   (sort_address1),
        .out_record0    (sort_record0),
        .out_record1    (sort_record1)
    );

    // ==========================================================================
    // Bank queues
    // ==========================================================================

    wire [3:0]   queue_idle;

    assign queues_idle = &queue_idle;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_queue
            slice_bank_queue #(
                .BANK  (k),
                .DEPTH (DEPTH)
            ) u_queue (
                .clk           (clk),
                .rst_n         (rst_n),
                .test_enable   (test_enable),
                .in_valid      (sort_valid),
                .in_bank0      (sort_bank0),
                .in_bank1      (sort_bank1),
                .in_address0   (sort_address0),
                .in_address1   (sort_address1),
                .in_record0    (sort_record0),
                .in_record1    (sort_record1),
                .write_set     (write_set),
                .count         (queue_count[4*k +: 4]),
                .idle          (queue_idle[k]),
                .write_a       (write_a[k]),
                .write_b       (write_b[k]),
                .write_address (write_address[8*k +: 8]),
                .write_record  (write_record[56*k +: 56])
            );
        end
    endgenerate

endmodule
