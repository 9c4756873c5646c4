// -----------------------------------------------------------------------------
// spgemm_tb_memory.sv
// Memory controller model with channel checks
// -----------------------------------------------------------------------------

module spgemm_tb_memory (
    input  wire          clk,
    input  wire          rst_n,

    // read data channel, controller side
    output logic         mem_rd_valid,
    output logic [255:0] mem_rd_data,
    output logic [7:0]   mem_rd_tag,
    input  wire          mem_rd_ready,

    // write data channel
    input  wire          mem_wr_valid,
    input  wire  [255:0] mem_wr_data,
    output logic         mem_wr_ready,

    // request channel
    input  wire          mem_req_valid,
    input  wire          mem_req_write,
    input  wire  [27:0]  mem_req_addr,
    input  wire  [3:0]   mem_req_len,
    input  wire  [7:0]   mem_req_tag,
    output logic         mem_req_ready
);

    import spgemm_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    localparam int BEATS       = 32768;
    localparam int RESET_GRACE = 6;
    localparam int RELEASE_LOW = 3;

    logic [255:0] store [0:BEATS-1];

    // -------------------------------------------------------------------------
    // Settings, written by the testbench top
    // -------------------------------------------------------------------------

    int request_capacity = 16;
    int write_capacity   = 16;
    int request_drain    = 100;
    int write_drain      = 100;
    int request_pattern  = 0;
    int write_pattern    = 0;
    int latency_low      = 20;
    int latency_high     = 120;
    bit interleave       = 1'b1;
    int beat_gap         = 0;

    // Reads answered strictly in request order, each latency_low cycles
    // after its request
    bit in_order         = 1'b0;

    // -------------------------------------------------------------------------
    // Job regions
    // -------------------------------------------------------------------------

    bit job_open = 1'b0;
    int b_address;
    int b_beats;
    int pointer_address;
    int pointer_beats;
    int a_address;
    int a_beats;
    int c_address;
    int c_room;
    int a_next;
    int c_next;

    // -------------------------------------------------------------------------
    // Counters and logs
    // -------------------------------------------------------------------------

    longint cycle = 0;
    int     read_requests;
    int     read_beats_sent;
    int     write_requests;
    int     write_beats_received;
    int     stale_sent;
    longint first_request_cycle;
    longint last_write_cycle;
    longint last_panel_cycle;

    int           log_address [$];
    logic [255:0] log_data    [$];
    longint       log_cycle   [$];
    bit           read_seen   [int];

    // -------------------------------------------------------------------------
    // Channel state
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic        write;
        logic [27:0] address;
        logic [3:0]  length;
        logic [7:0]  tag;
        logic [63:0] cycle;
    } request_t;

    typedef struct packed {
        logic [7:0]  tag;
        logic [27:0] address;
        logic [4:0]  remaining;
        logic [63:0] due;
    } read_t;

    request_t request_queue  [$];
    read_t    reads          [$];
    int       write_expected [$];
    int       write_occupancy;
    longint   tag_last_beat  [0:255];
    bit       tag_busy       [0:255];
    logic [7:0] stale_queue  [$];
    logic [7:0] lost_tags    [$];

    logic request_ready_1;
    logic request_ready_2;
    logic request_ready_3;
    logic write_ready_1;
    logic write_ready_2;
    logic write_ready_3;
    logic read_ready_1;
    logic read_ready_2;

    int reset_edges   = 0;
    int since_release = 0;
    bit reset_seen    = 1'b0;

    int request_hold  = 0;
    int write_hold    = 0;
    bit request_level = 1'b0;
    bit write_level   = 1'b0;

    initial begin
        mem_rd_valid  = 1'b0;
        mem_rd_data   = '0;
        mem_rd_tag    = '0;
        mem_wr_ready  = 1'b0;
        mem_req_ready = 1'b0;
        clear_channels();
    end

    // -------------------------------------------------------------------------
    // Control tasks
    // -------------------------------------------------------------------------

    function automatic void fill_junk();
        for (int i = 0; i < BEATS; i++) begin
            store[i] = {random32(), random32(), random32(), random32(),
                        random32(), random32(), random32(), random32()};
        end
    endfunction

    task automatic load_image(input string path);
        fill_junk();
        $readmemh(path, store);
    endtask

    function automatic void open_job(input int b_addr, input int b_count, input int ptr_addr,
                                     input int row_count, input int a_addr, input int a_count,
                                     input int c_addr, input int room);
        b_address       = b_addr;
        b_beats         = (b_count + 3) / 4;
        pointer_address = ptr_addr;
        pointer_beats   = (row_count + 1 + 7) / 8;
        a_address       = a_addr;
        a_beats         = (a_count + 3) / 4;
        c_address       = c_addr;
        c_room          = room;
        a_next          = a_addr;
        c_next          = c_addr;
        read_requests        = 0;
        read_beats_sent      = 0;
        write_requests       = 0;
        write_beats_received = 0;
        first_request_cycle  = -1;
        last_write_cycle     = -1;
        last_panel_cycle     = -1;
        log_address.delete();
        log_data.delete();
        log_cycle.delete();
        read_seen.delete();
        job_open = 1'b1;
    endfunction

    function automatic void close_job();
        job_open = 1'b0;
    endfunction

    // Beats of the job's input regions that were never read
    function automatic int unread_beats();
        int count;
        count = 0;
        for (int i = 0; i < b_beats; i++) begin
            if (!read_seen.exists(b_address + i)) begin
                count++;
            end
        end
        for (int i = 0; i < pointer_beats; i++) begin
            if (!read_seen.exists(pointer_address + i)) begin
                count++;
            end
        end
        for (int i = 0; i < a_beats; i++) begin
            if (!read_seen.exists(a_address + i)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int outstanding_reads();
        int count;
        count = reads.size();
        foreach (request_queue[i]) begin
            if (!request_queue[i].write) begin
                count++;
            end
        end
        return count;
    endfunction

    // State at the ports, printed when a job does not end
    function automatic void report();
        string text;
        $display("           cycle %0d: %0d read requests, %0d read beats sent, %0d write requests, %0d write beats",
                 cycle, read_requests, read_beats_sent, write_requests, write_beats_received);
        $display("           request store %0d, write store %0d, write beats announced %0d, pins: rd_ready %0b req_ready %0b wr_ready %0b",
                 request_queue.size(), write_occupancy, write_expected.size(), mem_rd_ready, mem_req_ready, mem_wr_ready);
        text = "";
        foreach (reads[i]) begin
            text = {text, $sformatf(" %02h@%0h+%0d due %0d", reads[i].tag, reads[i].address, reads[i].remaining, reads[i].due)};
        end
        $display("           reads owed:%s", text);
        $display("           A read up to %0h of %0h to %0h, C written up to %0h", a_next, a_address, a_address + a_beats, c_next);
    endfunction

    function automatic void queue_stale(input logic [7:0] tag);
        stale_queue.push_back(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the controller side
    // -------------------------------------------------------------------------

    function automatic void clear_channels();
        request_queue.delete();
        reads.delete();
        write_expected.delete();
        stale_queue.delete();
        write_occupancy = 0;
        for (int i = 0; i < 256; i++) begin
            tag_last_beat[i] = -1;
            tag_busy[i]      = 1'b0;
        end
        request_ready_1 = 1'b0;
        request_ready_2 = 1'b0;
        request_ready_3 = 1'b0;
        write_ready_1   = 1'b0;
        write_ready_2   = 1'b0;
        write_ready_3   = 1'b0;
        read_ready_1    = 1'b0;
        read_ready_2    = 1'b0;
    endfunction

    // Tags still owed at the reset are kept so that the top can send them
    // afterwards as stale responses.
    function automatic void enter_reset();
        lost_tags.delete();
        for (int i = 0; i < 256; i++) begin
            if (tag_busy[i]) begin
                lost_tags.push_back(8'(i));
            end
        end
        clear_channels();
    endfunction

    // -------------------------------------------------------------------------
    // Ready patterns
    // -------------------------------------------------------------------------

    function automatic bit pattern_step(input int mode, inout int hold, inout bit level);
        case (mode)
            1: begin
                return random_percent(50);
            end
            2: begin
                // single-cycle pulses
                if (hold > 0) begin
                    hold = hold - 1;
                    return 1'b0;
                end
                hold = random_range(1, 5);
                return 1'b1;
            end
            3: begin
                if (hold <= 0) begin
                    level = !level;
                    hold  = random_range(1, 40);
                end
                hold = hold - 1;
                return level;
            end
            4: begin
                return random_percent(90);
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Request checks
    // -------------------------------------------------------------------------

    function automatic void check_read(input logic [7:0] tag, input int address, input int length);
        int low;
        int high;
        int last;
        last = address + length;
        if (tag < 8'h10) begin
            low  = b_address + 16 * int'(tag);
            high = b_address + ((16 * int'(tag) + 16 < b_beats) ? 16 * int'(tag) + 16 : b_beats);
        end else if (tag >= 8'h40 && tag <= 8'h47) begin
            low  = pointer_address + 8 * int'(tag - 8'h40);
            high = pointer_address + ((8 * int'(tag - 8'h40) + 8 < pointer_beats) ? 8 * int'(tag - 8'h40) + 8 : pointer_beats);
        end else if (tag >= 8'h80 && tag <= 8'h87) begin
            low  = a_address;
            high = a_address + a_beats;
            if (length > 3) begin
                fail($sformatf("cycle %0d: A read tag %02h asks for %0d beats, more than four", cycle - 1, tag, length + 1));
            end
            if (address != a_next) begin
                fail($sformatf("cycle %0d: A read at beat %0h out of stream order, expected %0h", cycle - 1, address, a_next));
            end
            a_next = last + 1;
        end else begin
            fail($sformatf("cycle %0d: read with tag %02h, which no region uses", cycle - 1, tag));
            return;
        end
        if (address < low || last >= high) begin
            fail($sformatf("cycle %0d: read tag %02h beats %0h to %0h outside its region %0h to %0h",
                           cycle - 1, tag, address, last, low, high - 1));
        end
    endfunction

    task automatic receive_request();
        request_t request;
        int address;
        int length;
        address = int'(mem_req_addr);
        length  = int'(mem_req_len);
        if (!request_ready_3) begin
            fail($sformatf("cycle %0d: request sent without mem_req_ready two cycles before", cycle - 1));
        end
        if (!job_open) begin
            fail($sformatf("cycle %0d: request at %0h outside a job", cycle - 1, address));
        end
        if (first_request_cycle < 0) begin
            first_request_cycle = cycle - 1;
        end
        if (request_queue.size() >= request_capacity) begin
            fail($sformatf("cycle %0d: request store full, request lost", cycle - 1));
        end

        if (mem_req_write) begin
            write_requests++;
            if (mem_req_tag != 8'h00) begin
                fail($sformatf("cycle %0d: write request with tag %02h", cycle - 1, mem_req_tag));
            end
            if (address != c_next) begin
                fail($sformatf("cycle %0d: write request at beat %0h, expected %0h", cycle - 1, address, c_next));
            end
            if (address < c_address || address + length >= c_address + c_room) begin
                fail($sformatf("cycle %0d: write request %0h to %0h outside the C buffer %0h to %0h",
                               cycle - 1, address, address + length, c_address, c_address + c_room - 1));
            end
            c_next = address + length + 1;
            for (int i = 0; i <= length; i++) begin
                write_expected.push_back(address + i);
            end
        end else begin
            read_requests++;
            if (tag_busy[mem_req_tag] || tag_last_beat[mem_req_tag] >= cycle - 1) begin
                fail($sformatf("cycle %0d: read tag %02h used again before its beats arrived", cycle - 1, mem_req_tag));
            end
            tag_busy[mem_req_tag] = 1'b1;
            if (job_open) begin
                check_read(mem_req_tag, address, length);
            end
            for (int i = 0; i <= length; i++) begin
                read_seen[address + i] = 1'b1;
            end
        end

        request.write   = mem_req_write;
        request.address = mem_req_addr;
        request.length  = mem_req_len;
        request.tag     = mem_req_tag;
        request.cycle   = 64'(cycle - 1);
        request_queue.push_back(request);
    endtask

    task automatic receive_write();
        int address;
        if (!write_ready_3) begin
            fail($sformatf("cycle %0d: write beat sent without mem_wr_ready two cycles before", cycle - 1));
        end
        if (!job_open) begin
            fail($sformatf("cycle %0d: write beat outside a job", cycle - 1));
        end
        if (write_occupancy >= write_capacity) begin
            fail($sformatf("cycle %0d: write store full, beat lost", cycle - 1));
        end
        write_occupancy++;
        write_beats_received++;
        if (write_expected.size() == 0) begin
            fail($sformatf("cycle %0d: write beat before its request", cycle - 1));
            return;
        end
        address = write_expected.pop_front();
        store[address] = mem_wr_data;
        log_address.push_back(address);
        log_data.push_back(mem_wr_data);
        log_cycle.push_back(cycle - 1);
        last_write_cycle = cycle - 1;
    endtask

    // -------------------------------------------------------------------------
    // Read responses
    // -------------------------------------------------------------------------

    task automatic send_read();
        int eligible [$];
        int pick;
        read_t entry;
        if (stale_queue.size() > 0) begin
            mem_rd_valid <= 1'b1;
            mem_rd_tag   <= stale_queue.pop_front();
            mem_rd_data  <= {random32(), random32(), random32(), random32(),
                             random32(), random32(), random32(), random32()};
            stale_sent++;
            return;
        end
        foreach (reads[i]) begin
            if (longint'(reads[i].due) <= cycle && !(in_order && i > 0)) begin
                eligible.push_back(i);
            end
        end
        if (eligible.size() == 0) begin
            mem_rd_valid <= 1'b0;
            return;
        end
        pick = interleave ? eligible[random_range(0, eligible.size() - 1)] : eligible[0];
        entry = reads[pick];
        mem_rd_valid <= 1'b1;
        mem_rd_tag   <= entry.tag;
        mem_rd_data  <= store[int'(entry.address)];
        read_beats_sent++;
        if (entry.tag < 8'h80) begin
            last_panel_cycle = cycle;
        end
        entry.address   = entry.address + 28'd1;
        entry.remaining = entry.remaining - 5'd1;
        if (entry.remaining == 5'd0) begin
            tag_busy[entry.tag]      = 1'b0;
            tag_last_beat[entry.tag] = cycle;
            reads.delete(pick);
        end else begin
            // the next beat of the request may come a few cycles later
            if (beat_gap > 0) begin
                entry.due = 64'(cycle + longint'(random_range(0, beat_gap)));
            end
            reads[pick] = entry;
        end
    endtask

    // -------------------------------------------------------------------------
    // Cycle
    // -------------------------------------------------------------------------

    // The channel pins are sampled at each edge for the cycle that just ended,
    // and the model's own outputs for the next cycle are set with nonblocking
    // assignments, as registered pins would be.
    always @(posedge clk) begin
        int arrivals_request;
        request_t request;
        read_t entry;

        cycle = cycle + 1;

        if (!rst_n) begin
            if (reset_edges == 0) begin
                enter_reset();
            end
            reset_edges++;
            reset_seen = 1'b1;
            since_release = 0;
            if (reset_edges > RESET_GRACE && (mem_req_valid || mem_wr_valid || mem_rd_ready)) begin
                fail($sformatf("cycle %0d: core in reset but valid %0b write %0b read ready %0b",
                               cycle - 1, mem_req_valid, mem_wr_valid, mem_rd_ready));
            end
            mem_rd_valid  <= 1'b0;
            mem_req_ready <= 1'b0;
            mem_wr_ready  <= 1'b0;
        end else begin
            reset_edges = 0;
            if (reset_seen && since_release < RELEASE_LOW) begin
                if (mem_req_valid || mem_wr_valid || mem_rd_ready) begin
                    fail($sformatf("cycle %0d: %0d cycles after core reset release valid %0b write %0b read ready %0b",
                                   cycle - 1, since_release, mem_req_valid, mem_wr_valid, mem_rd_ready));
                end
                since_release++;
            end

            // history of readies
            request_ready_3 = request_ready_2;
            request_ready_2 = request_ready_1;
            request_ready_1 = mem_req_ready;
            write_ready_3   = write_ready_2;
            write_ready_2   = write_ready_1;
            write_ready_1   = mem_wr_ready;
            read_ready_2    = read_ready_1;
            read_ready_1    = mem_rd_ready;

            // receive
            arrivals_request = 0;
            if (mem_req_valid) begin
                receive_request();
                arrivals_request = 1;
            end
            if (mem_wr_valid) begin
                receive_write();
            end

            // drain stores
            if (request_queue.size() > 0 && random_percent(request_drain)) begin
                request = request_queue.pop_front();
                if (!request.write) begin
                    entry.tag       = request.tag;
                    entry.address   = request.address;
                    entry.remaining = 5'(request.length) + 5'd1;
                    entry.due       = in_order ? request.cycle + 64'(latency_low)
                                               : 64'(cycle + longint'(random_range(latency_low, latency_high)));
                    reads.push_back(entry);
                end
            end
            if (write_occupancy > 0 && random_percent(write_drain)) begin
                write_occupancy--;
            end

            // Ready needs room for four beats beyond those received up to two
            // cycles ago. This edge's arrivals are the previous cycle's, so
            // they are left out of the count.
            mem_req_ready <= pattern_step(request_pattern, request_hold, request_level)
                             && (request_capacity - (request_queue.size() - arrivals_request) >= 4);
            mem_wr_ready  <= pattern_step(write_pattern, write_hold, write_level)
                             && (write_capacity - (write_occupancy - int'(mem_wr_valid)) >= 4);

            // respond
            if (read_ready_2) begin
                send_read();
            end else begin
                mem_rd_valid <= 1'b0;
            end
        end
    end

endmodule
