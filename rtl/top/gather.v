// -----------------------------------------------------------------------------
// gather.v
// C word gather, beat packing, write requests and job end
// -----------------------------------------------------------------------------

module gather (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    // job
    input  wire         job_start,
    input  wire [27:0]  job_c_addr,
    input  wire         broadcast_done,
    output reg          job_busy,
    output reg          job_done,

    // tile events
    input  wire         tile_open,
    input  wire [1:0]   tile_slice,

    // C words from the slice repeaters
    input  wire [7:0]   word_valid,
    input  wire [191:0] word_key,
    input  wire [255:0] word_value,
    input  wire [27:0]  word_tile,
    input  wire [3:0]   word_done,
    output reg  [3:0]   cout_ready,

    // write requests and beats
    output wire         write_req,
    output wire [27:0]  write_req_addr,
    output wire [3:0]   write_req_len,
    input  wire         write_grant,
    input  wire         wr_ready,
    output wire         wr_send,
    output wire [255:0] wr_send_data,

    // counters
    output reg  [31:0]  count_c_entries,
    output reg  [31:0]  count_c_beats
);

    // -------------------------------------------------------------------------
    // Word buffers, one per slice
    // -------------------------------------------------------------------------

    // A word that reaches the slice pins in cycle t was allowed by the ready
    // register two cycles earlier, and lands here in t + 2. When ready for
    // cycle c + 1 is formed in cycle c, the words of cycles c to c + 3 are not
    // yet counted, so ready is kept high only while the buffer and the
    // repeater together hold at most DEPTH - 4 words.
    localparam DEPTH = 6;

    wire [121*4*DEPTH-1:0] buffer;
    reg  [2:0]   buffer_write [0:3];
    reg  [2:0]   buffer_read [0:3];
    reg  [2:0]   buffer_count [0:3];
    wire [3:0]   buffer_push;
    wire [3:0]   buffer_pop;
    wire [4*DEPTH-1:0] buffer_clk;

    genvar g;
    genvar h;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_slice
            assign buffer_push[g] = (word_valid[2 * g +: 2] != 2'b00);

            for (h = 0; h < DEPTH; h = h + 1) begin : gen_entry
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (buffer_push[g] & (buffer_write[g] == h)),
                    .test_enable (scan_en | test_mode),
                    .gated_clk   (buffer_clk[DEPTH * g + h])
                );

                reg [120:0] stored;

                always @(posedge buffer_clk[DEPTH * g + h]) begin
                    stored <= {word_tile[7 * g +: 7], word_valid[2 * g +: 2], word_key[48 * g +: 48], word_value[64 * g +: 64]};
                end

                assign buffer[121 * (DEPTH * g + h) +: 121] = stored;
            end
        end
    endgenerate

    always @(posedge clk) begin : buffer_state
        integer s;

        for (s = 0; s < 4; s = s + 1) begin
            if (!rst_n) begin
                buffer_write[s] <= 3'd0;
                buffer_read[s]  <= 3'd0;
                buffer_count[s] <= 3'd0;
                cout_ready[s]   <= 1'b0;
            end else begin
                if (buffer_push[s]) begin
                    buffer_write[s] <= (buffer_write[s] == DEPTH - 1) ? 3'd0 : buffer_write[s] + 3'd1;
                end
                if (buffer_pop[s]) begin
                    buffer_read[s] <= (buffer_read[s] == DEPTH - 1) ? 3'd0 : buffer_read[s] + 3'd1;
                end
                buffer_count[s] <= buffer_count[s] + {2'd0, buffer_push[s]} - {2'd0, buffer_pop[s]};
                cout_ready[s]   <= (buffer_count[s] + {2'd0, buffer_push[s]}) <= (DEPTH - 4);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Drain, one word per cycle in round-robin order
    // -------------------------------------------------------------------------

    reg  [1:0] last_slice;
    wire [3:0] waiting;
    wire       fifo_room;
    wire       drain_room;

    assign waiting[0] = (buffer_count[0] != 3'd0);
    assign waiting[1] = (buffer_count[1] != 3'd0);
    assign waiting[2] = (buffer_count[2] != 3'd0);
    assign waiting[3] = (buffer_count[3] != 3'd0);

    wire [1:0] slice1 = last_slice + 2'd1;
    wire [1:0] slice2 = last_slice + 2'd2;
    wire [1:0] slice3 = last_slice + 2'd3;
    wire [1:0] pick   = waiting[slice1] ? slice1 : (waiting[slice2] ? slice2 : (waiting[slice3] ? slice3 : last_slice));
    wire       drain  = (waiting != 4'd0) & drain_room;

    assign buffer_pop = drain ? (4'b0001 << pick) : 4'b0000;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_slice <= 2'd3;
        end else if (drain) begin
            last_slice <= pick;
        end
    end

    wire [4:0]   pick_index = DEPTH * pick + buffer_read[pick];

    // drained word, packed in the next cycle
    reg          drained;
    reg  [120:0] word;

    always @(posedge clk) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= drain;
        end
    end

    always @(posedge clk) begin
        if (drain) begin
            word <= buffer[121 * pick_index +: 121];
        end
    end

    wire [6:0]   word_tile_number = word[120:114];
    wire [1:0]   word_entries     = word[113:112];
    wire [63:0]  entry0 = {1'b1, word_tile_number, word[87:64], word[31:0]};
    wire [63:0]  entry1 = {1'b1, word_tile_number, word[111:88], word[63:32]};

    // -------------------------------------------------------------------------
    // Beat packing
    // -------------------------------------------------------------------------

    reg  [63:0]  slot [0:3];
    reg  [1:0]   fill;
    reg          flushed;
    wire         flush;

    wire [1:0]   incoming = drained ? ({1'b0, word_entries[0]} + {1'b0, word_entries[1]}) : 2'd0;
    wire [63:0]  in0      = word_entries[0] ? entry0 : entry1;
    wire [63:0]  in1      = entry1;
    wire [2:0]   total    = {1'b0, fill} + {1'b0, incoming};

    reg  [63:0]  combined [0:4];
    always @(*) begin : pack_select
        integer j;

        for (j = 0; j < 5; j = j + 1) begin
            if (j < fill) begin
                combined[j] = slot[j];
            end else if ((j == fill) && (incoming != 2'd0)) begin
                combined[j] = in0;
            end else if ((j == fill + 1) && (incoming == 2'd2)) begin
                combined[j] = in1;
            end else begin
                combined[j] = 64'd0;
            end
        end
    end

    wire beat_full = (total[2] == 1'b1);
    wire fifo_push = beat_full | (flush & (fill != 2'd0));

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            fill <= 2'd0;
        end else if (flush) begin
            fill <= 2'd0;
        end else begin
            fill <= total[1:0];
        end
    end

    always @(posedge clk) begin
        if (beat_full) begin
            slot[0] <= combined[4];
            slot[1] <= 64'd0;
            slot[2] <= 64'd0;
            slot[3] <= 64'd0;
        end else if (drained) begin
            slot[0] <= combined[0];
            slot[1] <= combined[1];
            slot[2] <= combined[2];
            slot[3] <= combined[3];
        end
    end

    wire [255:0] packed_beat = {combined[3], combined[2], combined[1], combined[0]};

    // -------------------------------------------------------------------------
    // Beat queue
    // -------------------------------------------------------------------------

    wire [1023:0] beat;
    reg  [1:0]   beat_write;
    reg  [1:0]   beat_read;
    reg  [2:0]   beat_count;
    wire [3:0]   beat_clk;

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_beat
            clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_push & (beat_write == g)),
                .test_enable (scan_en | test_mode),
                .gated_clk   (beat_clk[g])
            );

            reg [255:0] stored;

            always @(posedge beat_clk[g]) begin
                stored <= packed_beat;
            end

            assign beat[256 * g +: 256] = stored;
        end
    endgenerate

    // a drained word can still complete a beat behind the one being packed
    assign fifo_room  = (beat_count != 3'd4);
    assign drain_room = ({1'b0, beat_count} + {3'd0, drained}) <= 4'd3;

    // write requests cover beats already queued
    reg  [2:0]  unrequested;
    reg  [4:0]  requested;
    reg  [27:0] write_addr;

    assign write_req      = (unrequested != 3'd0);
    assign write_req_addr = write_addr;
    assign write_req_len  = {1'b0, unrequested - 3'd1};

    // a beat leaves only after its request and with the registered ready
    assign wr_send      = (requested != 5'd0) & wr_ready;
    assign wr_send_data = beat[256 * beat_read +: 256];

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_write  <= 2'd0;
            beat_read   <= 2'd0;
            beat_count  <= 3'd0;
            unrequested <= 3'd0;
            requested   <= 5'd0;
        end else begin
            if (fifo_push) begin
                beat_write <= beat_write + 2'd1;
            end
            if (wr_send) begin
                beat_read <= beat_read + 2'd1;
            end
            beat_count  <= beat_count + {2'd0, fifo_push} - {2'd0, wr_send};
            unrequested <= (write_grant ? 3'd0 : unrequested) + {2'd0, fifo_push};
            requested   <= requested + (write_grant ? {2'd0, unrequested} : 5'd0) - {4'd0, wr_send};
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            write_addr <= job_c_addr;
        end else if (write_grant) begin
            write_addr <= write_addr + {25'd0, unrequested};
        end
    end

    // -------------------------------------------------------------------------
    // Tiles in the slices
    // -------------------------------------------------------------------------

    reg  [2:0] pending [0:3];

    always @(posedge clk) begin : tile_pending
        integer s;

        for (s = 0; s < 4; s = s + 1) begin
            if (!rst_n) begin
                pending[s] <= 3'd0;
            end else begin
                pending[s] <= pending[s] + {2'd0, tile_open & (tile_slice == s)} - {2'd0, word_done[s]};
            end
        end
    end

    // the open pulse lags the first word by a cycle, so it counts as pending
    wire tiles_clear = (pending[0] == 3'd0) & (pending[1] == 3'd0) & (pending[2] == 3'd0) & (pending[3] == 3'd0) & ~tile_open;

    // -------------------------------------------------------------------------
    // Job end
    // -------------------------------------------------------------------------

    // The last beat is padded once every tile has come back and every word
    // has been packed.
    assign flush = job_busy & ~flushed & broadcast_done & tiles_clear & (waiting == 4'd0) & (word_valid == 8'd0) & ~drained & fifo_room;

    wire written = flushed & (beat_count == 3'd0) & (unrequested == 3'd0) & (requested == 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            job_busy <= 1'b0;
            job_done <= 1'b0;
            flushed  <= 1'b0;
        end else if (job_start) begin
            job_busy <= 1'b1;
            job_done <= 1'b0;
            flushed  <= 1'b0;
        end else begin
            if (flush) begin
                flushed <= 1'b1;
            end
            // Busy falls on the edge on which the host side takes the done
            // pulse, so that STATUS never reads neither busy nor done.
            job_done <= job_busy & written & ~job_done;
            if (job_done) begin
                job_busy <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    // counted a cycle late from registered events
    reg [1:0] entries_added;
    reg       beat_sent;

    always @(posedge clk) begin
        if (!rst_n) begin
            entries_added <= 2'd0;
            beat_sent     <= 1'b0;
        end else begin
            entries_added <= incoming;
            beat_sent     <= wr_send;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || job_start) begin
            count_c_entries <= 32'd0;
            count_c_beats   <= 32'd0;
        end else begin
            count_c_entries <= count_c_entries + {30'd0, entries_added};
            if (beat_sent) begin
                count_c_beats <= count_c_beats + 32'd1;
            end
        end
    end

endmodule
