// -----------------------------------------------------------------------------
// compress.v
// Sums runs of equal keys and sends C words
// -----------------------------------------------------------------------------

module compress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pair_valid,
    input  wire [1:0]  pair_live,
    input  wire [23:0] pair_key0,
    input  wire [23:0] pair_key1,
    input  wire [31:0] pair_value0,
    input  wire [31:0] pair_value1,
    input  wire        pair_last,
    input  wire [6:0]  pair_tile,
    output wire        pair_room,
    output wire [1:0]  cout_valid,
    output wire [47:0] cout_key,
    output wire [63:0] cout_value,
    output wire [6:0]  cout_tile,
    output wire        cout_done,
    input  wire        cout_ready
);

    // ==========================================================================
    // Input queue
    // ==========================================================================

    wire        head_valid;
    wire [1:0]  head_live;
    wire [23:0] head_key0;
    wire [23:0] head_key1;
    wire [31:0] head_value0;
    wire [31:0] head_value1;
    wire        head_last;
    wire [6:0]  head_tile;
    wire        next_valid;
    wire [23:0] next_key0;
    wire        output_room;
    wire        take;

    compress_input u_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .pair_valid  (pair_valid),
        .pair_live   (pair_live),
        .pair_key0   (pair_key0),
        .pair_key1   (pair_key1),
        .pair_value0 (pair_value0),
        .pair_value1 (pair_value1),
        .pair_last   (pair_last),
        .pair_tile   (pair_tile),
        .pair_room   (pair_room),
        .head_valid  (head_valid),
        .head_live   (head_live),
        .head_key0   (head_key0),
        .head_key1   (head_key1),
        .head_value0 (head_value0),
        .head_value1 (head_value1),
        .head_last   (head_last),
        .head_tile   (head_tile),
        .next_valid  (next_valid),
        .next_key0   (next_key0),
        .take        (take)
    );

    // ==========================================================================
    // Run schedule
    // ==========================================================================

    // A word is taken once the word behind it is known, so that the end of
    // every run is found in the word that holds its last record.
    assign take = head_valid & (next_valid | head_last) & output_room;

    wire same = head_live[0] & head_live[1] & (head_key0 == head_key1);
    wire end1 = head_live[1] & (head_last | (next_key0 != head_key1));

    // group of entry 0, and entry 1 as a run of its own
    wire close0 = head_live[0] & (~same | end1);
    wire single1 = head_live[1] & ~same;
    wire single_close = single1 & end1;
    wire open1 = single1 & ~end1;

    // groups so far in the open run, saturated at 3, and next partial sum
    reg        run_start;
    reg [1:0]  run_count;
    reg [2:0]  run_slot;

    wire [1:0] count_before = run_start ? 2'd0 : run_count;
    wire [2:0] slot_before = run_start ? 3'b001 : run_slot;
    wire       write0 = head_live[0] & (count_before != 2'd3);
    wire       add0 = head_live[0] & (count_before == 2'd3);
    wire       single_group = (count_before == 2'd0);
    wire       two_groups = (count_before == 2'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            run_start <= 1'b1;
            run_count <= 2'd0;
            run_slot <= 3'b001;
        end else if (take) begin
            if (!head_live[0] || (close0 && !open1)) begin
                run_start <= 1'b1;
            end else if (close0) begin
                run_start <= 1'b0;
                run_count <= 2'd1;
                run_slot <= 3'b010;
            end else begin
                run_start <= 1'b0;
                run_count <= (count_before == 2'd3) ? 2'd3 : count_before + 2'd1;
                run_slot <= {slot_before[1:0], slot_before[2]};
            end
        end
    end

    // events of this cycle
    wire event_add = take & add0;
    wire event_write = take & write0;
    wire event_close = take & close0;
    wire event_single = take & single_close;
    wire event_open1 = take & open1;
    wire event_allocate = take & (close0 | single_close | head_last);

    // accumulating adds in flight, newest first
    reg [2:0] flight_valid;
    reg [2:0] flight_closed;
    reg [2:0] flight_slot [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= 3'b000;
        end else begin
            flight_valid <= {flight_valid[1:0], event_add};
        end
    end

    always @(posedge clk) begin
        flight_closed <= {flight_closed[1:0] | {2{event_close}}, event_close};
        flight_slot[0] <= slot_before;
        flight_slot[1] <= flight_slot[0];
        flight_slot[2] <= flight_slot[1];
    end

    wire       return_live = flight_valid[2] & ~flight_closed[2];
    wire [2:0] return_slot = flight_slot[2];
    wire       forward = return_live & ((return_slot & slot_before) != 3'b000);

    // Adds still in flight when a run closes are written into its snapshot
    // on their return, one to three cycles later.
    wire [2:0] fix_second = {3{flight_valid[0] & ~flight_closed[0]}} & flight_slot[0];
    wire [2:0] fix_first = {3{flight_valid[1] & ~flight_closed[1]}} & flight_slot[1];
    wire [2:0] fix_third = {3{event_add}} & slot_before;

    // ==========================================================================
    // Word stage: pair adder issue and allocation
    // ==========================================================================

    localparam CONTROL = 24;

    wire [CONTROL-1:0] control = {
        fix_second,
        fix_first,
        fix_third,
        return_slot,
        return_live,
        forward,
        single_group,
        two_groups,
        event_open1,
        event_single,
        event_close,
        slot_before,
        event_write,
        same
    };

    reg [CONTROL-1:0] control_word;
    reg [31:0]        word_value0;
    reg [31:0]        word_value1;
    reg [23:0]        word_key0;
    reg [23:0]        word_key1;
    reg [6:0]         word_tile;
    reg               word_last;
    reg               word_allocate;
    reg [1:0]         word_entries;

    always @(posedge clk) begin
        if (!rst_n) begin
            control_word <= {CONTROL{1'b0}};
            word_allocate <= 1'b0;
        end else begin
            control_word <= control;
            word_allocate <= event_allocate;
        end
    end

    always @(posedge clk) begin
        word_value0 <= head_value0;
        word_value1 <= head_value1;
        word_key0 <= head_key0;
        word_key1 <= head_key1;
        word_tile <= head_tile;
        word_last <= head_last;
        word_entries <= {single_close, close0};
    end

    wire [3:0]  allocate_index;
    wire [31:0] pair_sum;

    fp32_add u_pair_adder (
        .clk (clk),
        .a   (word_value0),
        .b   (word_value1),
        .sum (pair_sum)
    );

    // word values and control wait for the pair sum
    reg [CONTROL+3:0] control_delay [0:2];
    reg [31:0]        value0_delay [0:2];
    reg [31:0]        value1_delay [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            control_delay[0] <= {(CONTROL+4){1'b0}};
            control_delay[1] <= {(CONTROL+4){1'b0}};
            control_delay[2] <= {(CONTROL+4){1'b0}};
        end else begin
            control_delay[0] <= {control_word, allocate_index};
            control_delay[1] <= control_delay[0];
            control_delay[2] <= control_delay[1];
        end
    end

    always @(posedge clk) begin
        value0_delay[0] <= word_value0;
        value0_delay[1] <= value0_delay[0];
        value0_delay[2] <= value0_delay[1];
        value1_delay[0] <= word_value1;
        value1_delay[1] <= value1_delay[0];
        value1_delay[2] <= value1_delay[1];
    end

    // ==========================================================================
    // Group stage: partial sums and accumulating adder
    // ==========================================================================

    wire [CONTROL+3:0] group_control = control_delay[2];
    wire [2:0] group_fix_second = group_control[27:25];
    wire [2:0] group_fix_first = group_control[24:22];
    wire [2:0] group_fix_third = group_control[21:19];
    wire [2:0] group_return_slot = group_control[18:16];
    wire       group_return_live = group_control[15];
    wire       group_forward = group_control[14];
    wire       group_single = group_control[13];
    wire       group_two = group_control[12];
    wire       group_open1 = group_control[11];
    wire       group_single_close = group_control[10];
    wire       group_close = group_control[9];
    wire [2:0] group_slot = group_control[8:6];
    wire       group_write = group_control[5];
    wire       group_same = group_control[4];
    wire [3:0] group_index = group_control[3:0];

    wire [31:0] group0 = group_same ? pair_sum : value0_delay[2];
    wire [31:0] group1 = value1_delay[2];
    wire [31:0] accumulate_sum;

    reg [31:0] partial [0:2];
    reg [31:0] partial_selected;

    // The add of three groups ago returns in this cycle and is forwarded
    // when it belongs to the same partial sum.
    wire [31:0] accumulate_operand = group_forward ? accumulate_sum : partial_selected;

    fp32_add u_accumulate_adder (
        .clk (clk),
        .a   (accumulate_operand),
        .b   (group0),
        .sum (accumulate_sum)
    );

    // partial sums after this cycle, as seen by a run closing now
    wire [31:0] partial_now [0:2];
    wire [31:0] partial_next [0:2];

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_partial
            assign partial_now[k] = (group_write & group_slot[k]) ? group0
                                  : (group_return_live & group_return_slot[k]) ? accumulate_sum
                                  : partial[k];
            if (k == 0) begin : g_open
                assign partial_next[k] = group_open1 ? group1 : partial_now[k];
            end else begin : g_keep
                assign partial_next[k] = partial_now[k];
            end

            always @(posedge clk) begin
                partial[k] <= partial_next[k];
            end
        end
    endgenerate

    // The partial sum for the next cycle is selected a cycle early to keep
    // the selection out of the accumulating adder's first stage.
    wire [2:0] next_slot = control_delay[1][8:6];

    always @(posedge clk) begin
        partial_selected <= ({32{next_slot[0]}} & partial_next[0])
                          | ({32{next_slot[1]}} & partial_next[1])
                          | ({32{next_slot[2]}} & partial_next[2]);
    end

    // ==========================================================================
    // Finishing adders
    // ==========================================================================

    // A closed run waits four cycles in a snapshot, in which the accumulating
    // adds still in flight at the close return into their partial sums.
    reg [95:0] snapshot [0:3];
    reg [14:0] finish_control [0:3];

    wire [2:0]  return_first = finish_control[0][14:12];
    wire [2:0]  return_second = finish_control[1][11:9];
    wire [2:0]  return_third = finish_control[2][8:6];
    wire [95:0] accumulate_copies = {3{accumulate_sum}};
    wire [95:0] fix_first_mask = {{32{return_first[2]}}, {32{return_first[1]}}, {32{return_first[0]}}};
    wire [95:0] fix_second_mask = {{32{return_second[2]}}, {32{return_second[1]}}, {32{return_second[0]}}};
    wire [95:0] fix_third_mask = {{32{return_third[2]}}, {32{return_third[1]}}, {32{return_third[0]}}};

    always @(posedge clk) begin
        snapshot[0] <= {partial_now[2], partial_now[1], partial_now[0]};
        snapshot[1] <= (snapshot[0] & ~fix_first_mask) | (accumulate_copies & fix_first_mask);
        snapshot[2] <= (snapshot[1] & ~fix_second_mask) | (accumulate_copies & fix_second_mask);
        snapshot[3] <= (snapshot[2] & ~fix_third_mask) | (accumulate_copies & fix_third_mask);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            finish_control[0] <= 15'd0;
            finish_control[1] <= 15'd0;
            finish_control[2] <= 15'd0;
            finish_control[3] <= 15'd0;
        end else begin
            finish_control[0] <= {group_fix_first, group_fix_second, group_fix_third, group_close & ~group_single, group_two, group_index};
            finish_control[1] <= finish_control[0];
            finish_control[2] <= finish_control[1];
            finish_control[3] <= finish_control[2];
        end
    end

    wire [5:0]  first_control = finish_control[3][5:0];
    wire [31:0] final_partial [0:2];

    assign final_partial[0] = snapshot[3][31:0];
    assign final_partial[1] = snapshot[3][63:32];
    assign final_partial[2] = snapshot[3][95:64];

    wire [31:0] first_sum;

    fp32_add u_first_adder (
        .clk (clk),
        .a   (final_partial[0]),
        .b   (final_partial[1]),
        .sum (first_sum)
    );

    reg [31:0] third_delay [0:2];
    reg [5:0]  second_control [0:2];

    always @(posedge clk) begin
        third_delay[0] <= final_partial[2];
        third_delay[1] <= third_delay[0];
        third_delay[2] <= third_delay[1];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            second_control[0] <= 6'd0;
            second_control[1] <= 6'd0;
            second_control[2] <= 6'd0;
        end else begin
            second_control[0] <= first_control;
            second_control[1] <= second_control[0];
            second_control[2] <= second_control[1];
        end
    end

    wire [31:0] second_sum;

    fp32_add u_second_adder (
        .clk (clk),
        .a   (first_sum),
        .b   (third_delay[2]),
        .sum (second_sum)
    );

    reg [31:0] first_delay [0:2];
    reg [5:0]  result_control [0:2];

    always @(posedge clk) begin
        first_delay[0] <= first_sum;
        first_delay[1] <= first_delay[0];
        first_delay[2] <= first_delay[1];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            result_control[0] <= 6'd0;
            result_control[1] <= 6'd0;
            result_control[2] <= 6'd0;
        end else begin
            result_control[0] <= second_control[2];
            result_control[1] <= result_control[0];
            result_control[2] <= result_control[1];
        end
    end

    wire        late_write = result_control[2][5];
    wire        late_two = result_control[2][4];
    wire [3:0]  late_index = result_control[2][3:0];
    wire [31:0] late_value = late_two ? first_delay[2] : second_sum;

    // ==========================================================================
    // C word buffer and port
    // ==========================================================================

    compress_output u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .reserve        (event_allocate),
        .room           (output_room),
        .allocate       (word_allocate),
        .allocate_valid (word_entries),
        .allocate_key0  (word_key0),
        .allocate_key1  (word_key1),
        .allocate_tile  (word_tile),
        .allocate_done  (word_last),
        .allocate_index (allocate_index),
        .early_write0   (group_close & group_single),
        .early_write1   (group_single_close),
        .early_index    (group_index),
        .early_value0   (group0),
        .early_value1   (group1),
        .late_write     (late_write),
        .late_index     (late_index),
        .late_value     (late_value),
        .cout_valid     (cout_valid),
        .cout_key       (cout_key),
        .cout_value     (cout_value),
        .cout_tile      (cout_tile),
        .cout_done      (cout_done),
        .cout_ready     (cout_ready)
    );

endmodule
