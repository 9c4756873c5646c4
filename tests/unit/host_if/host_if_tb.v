// -----------------------------------------------------------------------------
// host_if_tb.v
// Unit testbench of the host register interface
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module host_if_tb;

    // ------------------------------------------------------------------------
    // Clocks, drifting phase
    // ------------------------------------------------------------------------
    integer clk_period;
    integer hclk_period;
    integer hclk_phase;
    integer seed;
    integer hreset_length;
    integer reset_length;

    reg clk;
    reg hclk;

    initial begin
        if (!$value$plusargs("clk_period=%d", clk_period)) clk_period = 1000;
        if (!$value$plusargs("hclk_period=%d", hclk_period)) hclk_period = 2000;
        if (!$value$plusargs("hclk_phase=%d", hclk_phase)) hclk_phase = 300;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("hreset_length=%d", hreset_length)) hreset_length = 4 * 2000;
        if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 16 * clk_period;
        clk = 1'b0;
        hclk = 1'b0;
    end

    always begin
        #(clk_period / 2);
        clk = ~clk;
    end

    initial begin
        #1;
        #(hclk_phase);
        forever begin
            #(hclk_period / 2);
            hclk = ~hclk;
            #(hclk_period - hclk_period / 2);
            hclk = ~hclk;
        end
    end

    // ------------------------------------------------------------------------
    // Resets as the top builds them
    // ------------------------------------------------------------------------
    reg  hresetn;
    reg  rst_n;
    wire hsync_n;
    wire hrst_n;
    wire core_rst_n;

    reset_sync u_hreset_sync (
        .clk       (hclk),
        .arst_n    (hresetn),
        .test_mode (1'b0),
        .sync_n    (hsync_n),
        .rst_n     (hrst_n)
    );

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (1'b0),
        .sync_n    (),
        .rst_n     (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         ahb_sel;
    reg  [31:0] ahb_addr;
    reg  [1:0]  ahb_trans;
    reg         ahb_write;
    reg  [2:0]  ahb_size;
    reg  [31:0] ahb_wdata;
    wire [31:0] ahb_rdata;
    wire        ahb_ready;
    wire        ahb_readyout;
    wire        ahb_resp;
    wire        irq;

    wire [27:0] job_b_addr;
    wire [10:0] job_b_count;
    wire [27:0] job_ptr_addr;
    wire [8:0]  job_row_count;
    wire [27:0] job_a_addr;
    wire [23:0] job_a_count;
    wire [19:0] job_row_base;
    wire [31:0] job_col_base;
    wire [27:0] job_c_addr;
    wire        job_start;

    reg         job_busy;
    reg         job_done;
    reg         job_error;
    reg  [31:0] count_value [0:5];

    host_if dut (
        .hclk             (hclk),
        .hsync_n          (hsync_n),
        .hrst_n           (hrst_n),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_burst        (3'b000),
        .ahb_prot         (4'b0011),
        .ahb_ready        (ahb_ready),
        .ahb_wdata        (ahb_wdata),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .irq              (irq),
        .job_b_addr       (job_b_addr),
        .job_b_count      (job_b_count),
        .job_ptr_addr     (job_ptr_addr),
        .job_row_count    (job_row_count),
        .job_a_addr       (job_a_addr),
        .job_a_count      (job_a_count),
        .job_row_base     (job_row_base),
        .job_col_base     (job_col_base),
        .job_c_addr       (job_c_addr),
        .job_start        (job_start),
        .job_busy         (job_busy),
        .job_done         (job_done),
        .job_error        (job_error),
        .count_c_entries  (count_value[0]),
        .count_c_beats    (count_value[1]),
        .count_drop_b     (count_value[2]),
        .count_drop_a     (count_value[3]),
        .count_stale_tags (count_value[4]),
        .count_tiles      (count_value[5])
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    // HREADY follows this slave's HREADYOUT only during its own data phase
    // and is high otherwise. The interconnect is reset by the hresetn pin.
    reg slave_phase;

    initial slave_phase = 1'b0;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            slave_phase <= 1'b0;
        end else if (ahb_ready) begin
            slave_phase <= ahb_sel;
        end
    end

    assign ahb_ready = !slave_phase | ahb_readyout;

    // ------------------------------------------------------------------------
    // Core datapath stub
    // ------------------------------------------------------------------------
    integer job_length;
    integer job_remaining;
    integer error_requests;
    integer error_sent;
    integer done_requests;
    integer done_sent;
    integer job_starts;

    initial begin
        job_length = 60;
        error_requests = 0;
        done_requests = 0;
        job_starts = 0;
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            job_busy      <= 1'b0;
            job_done      <= 1'b0;
            job_error     <= 1'b0;
            job_remaining <= 0;
            error_sent    <= error_requests;
            done_sent     <= done_requests;
        end else begin
            job_done  <= 1'b0;
            job_error <= 1'b0;
            if (job_start) begin
                job_busy      <= 1'b1;
                job_remaining <= job_length;
                job_starts    <= job_starts + 1;
            end else if (job_busy) begin
                job_remaining <= job_remaining - 1;
                if (job_remaining == 1) begin
                    job_busy <= 1'b0;
                    job_done <= 1'b1;
                end
            end else if (done_sent != done_requests) begin
                job_done  <= 1'b1;
                done_sent <= done_sent + 1;
            end
            if (error_sent != error_requests) begin
                job_error  <= 1'b1;
                error_sent <= error_sent + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    integer passed;
    integer failed;
    reg [8*40:1] group;

    initial begin
        passed = 0;
        failed = 0;
        group = "setup";
    end

    task check;
        input       condition;
        input [8*60:1] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 40) begin
                    $display("FAIL [%0s] %0s at %0t ps", group, what, $time);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [7:0] ID         = 8'h00;
    localparam [7:0] CTRL       = 8'h04;
    localparam [7:0] STATUS     = 8'h08;
    localparam [7:0] IRQ_STATUS = 8'h0C;
    localparam [7:0] IRQ_ENABLE = 8'h10;
    localparam [7:0] B_ADDR     = 8'h20;
    localparam [7:0] B_COUNT    = 8'h24;
    localparam [7:0] PTR_ADDR   = 8'h28;
    localparam [7:0] ROW_COUNT  = 8'h2C;
    localparam [7:0] A_ADDR     = 8'h30;
    localparam [7:0] A_COUNT    = 8'h34;
    localparam [7:0] ROW_BASE   = 8'h38;
    localparam [7:0] COL_BASE   = 8'h3C;
    localparam [7:0] C_ADDR     = 8'h40;
    localparam [7:0] C_COUNT    = 8'h50;
    localparam [7:0] TILES      = 8'h64;

    localparam [31:0] ID_VALUE    = 32'h5350_4731;
    localparam [31:0] KEPT_VALUE  = 32'h0ABC_DEF9;
    localparam [31:0] FRESH_VALUE = 32'h0123_4567;
    localparam [31:0] OTHER_VALUE = 32'h5A5A_A5A5;

    // job register n (0 to 8) at 0x20 + 4n
    function [31:0] job_mask;
        input integer n;
        begin
            case (n)
                1:       job_mask = 32'h0000_07FF;
                3:       job_mask = 32'h0000_01FF;
                5:       job_mask = 32'h00FF_FFFF;
                6:       job_mask = 32'h000F_FFFF;
                7:       job_mask = 32'hFFFF_FFFF;
                default: job_mask = 32'h0FFF_FFFF;
            endcase
        end
    endfunction

    function [31:0] job_output;
        input integer n;
        begin
            case (n)
                0:       job_output = {4'd0, job_b_addr};
                1:       job_output = {21'd0, job_b_count};
                2:       job_output = {4'd0, job_ptr_addr};
                3:       job_output = {23'd0, job_row_count};
                4:       job_output = {4'd0, job_a_addr};
                5:       job_output = {8'd0, job_a_count};
                6:       job_output = {12'd0, job_row_base};
                7:       job_output = job_col_base;
                default: job_output = {4'd0, job_c_addr};
            endcase
        end
    endfunction

    // legal value for job register n from a random word
    function [31:0] job_legal;
        input integer n;
        input [31:0] value;
        begin
            case (n)
                1:       job_legal = value[9:0] + {10'd0, value[10]};
                3:       job_legal = (value[8:0] == 9'd0) ? 32'd1 : {23'd0, value[8:0]};
                default: job_legal = value;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------
    // A list of transfers is run with pipelined address phases. Each entry
    // may be preceded by idle cycles. The master is reset by the hresetn pin,
    // so a run cut by it is marked aborted.
    localparam integer OPS = 64;

    reg  [1:0]  op_trans [0:OPS-1];
    reg         op_write [0:OPS-1];
    reg  [31:0] op_addr  [0:OPS-1];
    reg  [2:0]  op_size  [0:OPS-1];
    reg  [31:0] op_wdata [0:OPS-1];
    integer     op_gap   [0:OPS-1];
    reg         op_resp  [0:OPS-1];
    reg  [31:0] op_rdata [0:OPS-1];
    reg         op_done  [0:OPS-1];
    integer     op_cycles [0:OPS-1];
    integer     op_wait  [0:OPS-1];
    time        op_start [0:OPS-1];
    integer     op_count;
    reg         run_aborted;
    reg         hresetn_cut;

    initial begin
        ahb_sel   = 1'b0;
        ahb_addr  = 32'd0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
        ahb_size  = 3'b010;
        ahb_wdata = 32'd0;
        op_count  = 0;
    end

    task op_clear;
        begin
            op_count = 0;
        end
    endtask

    task op_add;
        input [1:0]  trans;
        input        write;
        input [31:0] addr;
        input [2:0]  size;
        input [31:0] wdata;
        input integer gap;
        begin
            op_trans[op_count] = trans;
            op_write[op_count] = write;
            op_addr[op_count]  = addr;
            op_size[op_count]  = size;
            op_wdata[op_count] = wdata;
            op_gap[op_count]   = gap;
            op_done[op_count]  = 1'b0;
            op_resp[op_count]  = 1'b0;
            op_cycles[op_count] = 0;
            op_wait[op_count] = 0;
            op_count = op_count + 1;
        end
    endtask

    task present_idle;
        begin
            ahb_sel   <= 1'b0;
            ahb_trans <= 2'b00;
            ahb_addr  <= 32'hDEAD_BEEF;
            ahb_write <= 1'b0;
        end
    endtask

    task present;
        input integer n;
        begin
            ahb_sel   <= 1'b1;
            ahb_trans <= op_trans[n];
            ahb_addr  <= op_addr[n];
            ahb_write <= op_write[n];
            ahb_size  <= op_size[n];
        end
    endtask

    // Call right after a rising hclk edge.
    task op_run;
        integer a;
        integer d;
        integer gap;
        integer cycles;
        integer timeout;
        reg     finished;
        begin
            a = 0;
            d = -1;
            gap = (op_count > 0) ? op_gap[0] : 0;
            finished = 1'b0;
            timeout = 0;
            run_aborted = 1'b0;
            hresetn_cut = 1'b0;
            if (gap > 0) present_idle;
            else if (op_count > 0) begin
                present(0);
                op_start[0] = $time;
            end
            while (!finished) begin
                @(posedge hclk);
                timeout = timeout + 1;
                if (d >= 0) op_cycles[d] = op_cycles[d] + 1;
                if (hresetn_cut || !hresetn) begin
                    present_idle;
                    run_aborted = 1'b1;
                    finished = 1'b1;
                end else if (!ahb_ready) begin
                    if (gap == 0 && a < op_count) op_wait[a] = op_wait[a] + 1;
                end else begin
                    if (d >= 0) begin
                        op_resp[d]  = ahb_resp;
                        op_rdata[d] = ahb_rdata;
                        op_done[d]  = 1'b1;
                        d = -1;
                    end
                    if (gap > 0) begin
                        gap = gap - 1;
                    end else if (a < op_count) begin
                        d = a;
                        a = a + 1;
                        ahb_wdata <= op_wdata[d];
                    end
                    if (gap == 0 && a < op_count && d >= 0 && op_gap[a] > 0) begin
                        gap = op_gap[a];
                    end
                    if (gap > 0 || a >= op_count) begin
                        present_idle;
                    end else begin
                        present(a);
                        op_start[a] = $time;
                    end
                    if (d < 0 && a >= op_count && gap == 0) finished = 1'b1;
                end
                if (timeout > 2000) begin
                    check(1'b0, "transfer timed out");
                    finished = 1'b1;
                end
            end
        end
    endtask

    // single transfers
    reg         last_resp;
    reg  [31:0] last_rdata;
    integer     last_cycles;

    task single;
        input        write;
        input [31:0] addr;
        input [31:0] wdata;
        begin
            op_clear;
            op_add(2'b10, write, addr, 3'b010, wdata, 0);
            op_run;
            last_resp   = op_resp[0];
            last_rdata  = op_rdata[0];
            last_cycles = op_cycles[0];
        end
    endtask

    task write_ok;
        input [31:0] addr;
        input [31:0] wdata;
        input [8*60:1] what;
        begin
            single(1'b1, addr, wdata);
            check(op_done[0] && !last_resp, what);
        end
    endtask

    task write_error;
        input [31:0] addr;
        input [31:0] wdata;
        input [8*60:1] what;
        begin
            single(1'b1, addr, wdata);
            check(op_done[0] && last_resp, what);
        end
    endtask

    task read_expect;
        input [31:0] addr;
        input [31:0] expected;
        input [8*60:1] what;
        begin
            single(1'b0, addr, 32'h0);
            check(op_done[0] && !last_resp && last_rdata == expected, what);
            if (op_done[0] && !last_resp && last_rdata !== expected && failed <= 40) begin
                $display("      read 0x%02h gave %08h, expected %08h", addr[7:0], last_rdata, expected);
            end
        end
    endtask

    task read_error;
        input [31:0] addr;
        input [8*60:1] what;
        begin
            single(1'b0, addr, 32'h0);
            check(op_done[0] && last_resp, what);
        end
    endtask

    task hclk_cycles;
        input integer n;
        begin
            repeat (n) @(posedge hclk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    reg        previous_readyout;
    reg        previous_resp;
    integer    monitor_errors;
    integer    set_clear_hits;
    reg [38:0] hold_previous;

    initial begin
        monitor_errors = 0;
        set_clear_hits = 0;
        previous_readyout = 1'b1;
        previous_resp = 1'b0;
    end

    // two-cycle ERROR response, OKAY during wait states
    always @(posedge hclk) begin
        if (hrst_n) begin
            if (ahb_readyout && ahb_resp && !(previous_resp && !previous_readyout)) begin
                monitor_errors = monitor_errors + 1;
                check(1'b0, "ERROR second cycle without first");
            end
            if (previous_resp && !previous_readyout && !(ahb_resp && ahb_readyout)) begin
                monitor_errors = monitor_errors + 1;
                check(1'b0, "ERROR first cycle not followed by second");
            end
        end
        previous_readyout = ahb_readyout;
        previous_resp = ahb_resp;
    end

    // HREADYOUT high and HRESP OKAY in reset. A data phase under way at the
    // fall may go on through the two hold stages of the synchronizer, so the
    // watch starts at the second rising edge after the fall and ends at the
    // rise. Edges at the very time of the fall are not counted. The power-up
    // reset is left out, as the slave starts from X.
    integer watch_idle;
    integer watch_waiting;
    integer watch_faults;
    integer watch_window_faults;
    integer watch_edges;
    time    watch_fall;
    time    watch_first;
    reg     watch_open;
    reg     watch_in_wait;
    reg     waiting_at_edge;

    initial begin
        watch_idle = 0;
        watch_waiting = 0;
        watch_faults = 0;
        watch_open = 1'b0;
        waiting_at_edge = 1'b0;
    end

    always @(posedge hclk) begin
        #1;
        waiting_at_edge = slave_phase && !ahb_readyout;
    end

    initial begin
        wait (hresetn === 1'b1);
        forever begin
            wait (hresetn === 1'b0);
            watch_fall = $time;
            watch_in_wait = waiting_at_edge;
            watch_edges = 0;
            while (watch_edges < 2) begin
                @(posedge hclk);
                if ($time > watch_fall) watch_edges = watch_edges + 1;
            end
            #1;
            if (hresetn === 1'b0) begin
                if (watch_in_wait) watch_waiting = watch_waiting + 1;
                else watch_idle = watch_idle + 1;
                watch_window_faults = 0;
                watch_open = 1'b1;
                wait (hresetn === 1'b1);
                watch_open = 1'b0;
                if (watch_window_faults != 0) begin
                    watch_faults = watch_faults + 1;
                    if (watch_faults <= 8) begin
                        $display("FAIL [%0s] HREADYOUT low or ERROR in hresetn from %0d ps after the fall (%0s), until the release %0d ps after it",
                                 group, watch_first - watch_fall, watch_in_wait ? "in a wait state" : "idle",
                                 $time - watch_fall);
                    end
                end
            end else begin
                wait (hresetn === 1'b1);
            end
        end
    end

    always @(watch_open or ahb_readyout or ahb_resp) begin
        if (watch_open && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
            if (watch_window_faults == 0) watch_first = $time;
            watch_window_faults = watch_window_faults + 1;
        end
    end

    // irq follows the status and enable registers
    always @(negedge hclk) begin
        if (hrst_n && irq !== |(dut.u_host_irq.status & dut.u_host_irq.enable)) begin
            monitor_errors = monitor_errors + 1;
            check(1'b0, "irq differs from status and enable");
        end
    end

    // a set and a clear in one cycle leave the bit set
    reg [1:0] set_and_clear;
    always @(posedge hclk) begin
        set_and_clear = dut.u_host_irq.set & dut.u_host_irq.clear;
        if (hrst_n && set_and_clear != 2'b00) begin
            set_clear_hits = set_clear_hits + 1;
            #1;
            if ((dut.u_host_irq.status & set_and_clear) != set_and_clear) begin
                monitor_errors = monitor_errors + 1;
                check(1'b0, "set and clear in one cycle cleared the bit");
            end
        end
    end

    // holding register stable while a request can be seen by the core
    always @(posedge clk) begin
        if ({dut.core_write, dut.core_index, dut.core_write_data} !== hold_previous &&
            (dut.u_host_core_regs.request_sync || dut.u_host_core_regs.u_request_sync.stage1)) begin
            monitor_errors = monitor_errors + 1;
            check(1'b0, "holding register changed under a request");
        end
        hold_previous = {dut.core_write, dut.core_index, dut.core_write_data};
    end

    // requests taken by the core after the fabric side dropped them
    integer late_takes;
    integer abandons;
    initial begin
        late_takes = 0;
        abandons = 0;
    end

    always @(posedge clk) begin
        if (dut.u_host_core_regs.take && !dut.core_request) late_takes = late_takes + 1;
    end

    always @(posedge hclk) begin
        if (hrst_n && dut.u_ahb_slave.state == 3'd4 && !dut.u_ahb_slave.acknowledge_sync &&
            !dut.u_ahb_slave.alive_sync) abandons = abandons + 1;
    end

    // job_start is a single-cycle pulse
    reg start_previous;
    always @(posedge clk) begin
        if (core_rst_n && job_start && start_previous) begin
            monitor_errors = monitor_errors + 1;
            check(1'b0, "job_start longer than one cycle");
        end
        start_previous = job_start;
    end

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------
    integer n;
    integer k;
    integer offset;
    integer step;
    integer write_min;
    integer write_max;
    integer read_min;
    integer read_max;
    reg [31:0] value;
    reg [31:0] old_value;
    reg [31:0] new_value;
    reg [31:0] model [0:8];
    reg        hit;
    time       release_time;
    time       time_mark;
    integer    attempts;
    integer    polls;
    reg        stale_watch;
    integer    start;
    integer    kind;
    integer    fall;
    integer    kept_old;
    integer    took_new;
    integer    cut_okay;
    integer    cut_error;

    task reset_both;
        begin
            hresetn = 1'b0;
            rst_n = 1'b0;
            #30000;
            hresetn = 1'b1;
            rst_n = 1'b1;
            wait (hrst_n && core_rst_n);
            wait (dut.u_ahb_slave.alive_sync);
            @(posedge hclk);
            for (n = 0; n < 9; n = n + 1) model[n] = 32'd0;
        end
    endtask

    task wait_core_idle;
        integer limit;
        begin
            limit = 0;
            while (job_busy && limit < 10000) begin
                @(posedge hclk);
                limit = limit + 1;
            end
            @(posedge hclk);
        end
    endtask

    // restore one register through the bus and the model
    task set_job;
        input integer r;
        input [31:0] v;
        begin
            write_ok(8'h20 + 4 * r, v, "job register write");
            model[r] = v & job_mask(r);
        end
    endtask

    // pulse a pin reset for a time in ps
    task pulse_hresetn;
        input integer delay;
        input integer length;
        begin
            #(delay);
            hresetn = 1'b0;
            ahb_sel = 1'b0;
            ahb_trans = 2'b00;
            #(length);
            hresetn = 1'b1;
        end
    endtask

    task pulse_rst_n;
        input integer delay;
        input integer length;
        begin
            #(delay);
            rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
            release_time = $time;
        end
    endtask

    // hresetn low for its minimum length, 4 hclk cycles plus 1 ps, from a
    // point inside a cycle. Returns at the rising edge that begins the given
    // cycle after the release, cycle 0 being the first whole cycle.
    task hresetn_to_cycle;
        input integer start;
        input integer fall_offset;
        begin
            @(posedge hclk);
            #(fall_offset);
            hresetn = 1'b0;
            ahb_sel = 1'b0;
            ahb_trans = 2'b00;
            #(4 * hclk_period + 1);
            hresetn = 1'b1;
            @(posedge hclk);
            repeat (start) @(posedge hclk);
        end
    endtask

    // internal resets seen since the last sweep step
    reg hreset_seen;
    reg core_reset_seen;
    initial begin
        hreset_seen = 1'b0;
        core_reset_seen = 1'b0;
    end

    always @(negedge hrst_n) hreset_seen = 1'b1;
    always @(negedge hresetn) hresetn_cut = 1'b1;
    always @(negedge core_rst_n) core_reset_seen = 1'b1;

    // no job register output may change while the watch is set
    always @(posedge clk) begin
        if (stale_watch && core_rst_n && job_col_base != 32'd0) begin
            monitor_errors = monitor_errors + 1;
            check(1'b0, "stale request written after core reset");
            stale_watch = 1'b0;
        end
    end

    initial begin
        stale_watch = 1'b0;
        write_min = 1000;
        write_max = 0;
        read_min = 1000;
        read_max = 0;
        count_value[0] = 32'hC0DE_0001;
        count_value[1] = 32'h8000_0002;
        count_value[2] = 32'h0000_0003;
        count_value[3] = 32'h7FFF_FFFF;
        count_value[4] = 32'hA5A5_5A5A;
        count_value[5] = 32'h0000_1000;
        hresetn = 1'b0;
        rst_n = 1'b0;
        $display("clk %0d ps, hclk %0d ps, phase %0d ps, seed %0d", clk_period, hclk_period, hclk_phase, seed);

        // --------------------------------------------------------------------
        group = "reset values";
        reset_both;
        read_expect(ID, ID_VALUE, "ID");
        read_expect(CTRL, 32'd0, "CTRL reads 0");
        read_expect(STATUS, 32'd0, "STATUS reset");
        read_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
        read_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
        for (n = 0; n < 9; n = n + 1) begin
            read_expect(8'h20 + 4 * n, 32'd0, "job register reset");
            check(job_output(n) == 32'd0, "job output reset");
        end
        check(irq == 1'b0, "irq reset");

        // --------------------------------------------------------------------
        group = "register read and write";
        for (k = 0; k < 6; k = k + 1) begin
            for (n = 0; n < 9; n = n + 1) begin
                value = $random(seed);
                if (k == 0) value = 32'hFFFF_FFFF;
                if (k == 1) value = 32'h0000_0000;
                value = job_legal(n, value);
                single(1'b1, 8'h20 + 4 * n, value);
                check(op_done[0] && !last_resp, "job register write OKAY");
                if (op_cycles[0] < write_min) write_min = op_cycles[0];
                if (op_cycles[0] > write_max) write_max = op_cycles[0];
                model[n] = value & job_mask(n);
            end
            for (n = 0; n < 9; n = n + 1) begin
                single(1'b0, 8'h20 + 4 * n, 32'd0);
                check(op_done[0] && !last_resp && last_rdata == model[n], "job register read back");
                if (op_cycles[0] < read_min) read_min = op_cycles[0];
                if (op_cycles[0] > read_max) read_max = op_cycles[0];
                check(job_output(n) == model[n], "job register output");
            end
        end
        write_ok(IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE write");
        read_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE unused bits");
        write_ok(IRQ_ENABLE, 32'hFFFF_FFFE, "IRQ_ENABLE write");
        read_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE read back");
        write_ok(IRQ_ENABLE, 32'h0, "IRQ_ENABLE write");
        read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE read back");
        write_ok(IRQ_STATUS, 32'h3, "IRQ_STATUS write 1 when clear");
        read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS write cannot set");
        write_ok(ID, 32'h0, "ID write ignored");
        read_expect(ID, ID_VALUE, "ID unchanged");
        write_ok(STATUS, 32'h3, "STATUS write ignored");
        read_expect(STATUS, 32'h0, "STATUS unchanged");
        for (n = 0; n < 6; n = n + 1) begin
            write_ok(C_COUNT + 4 * n, 32'h1234_5678, "counter write ignored");
            read_expect(C_COUNT + 4 * n, count_value[n], "counter read");
        end
        count_value[2] = 32'hFFFF_FFFF;
        read_expect(8'h58, 32'hFFFF_FFFF, "counter read after change");
        write_ok(32'hFFFF_FF20, 32'h0ABC_DEF1, "upper address bits ignored");
        model[0] = 32'h0ABC_DEF1;
        read_expect(32'h1234_5620, 32'h0ABC_DEF1, "upper address bits ignored");
        write_ok(CTRL, 32'hFFFF_FFFE, "CTRL write without START");
        check(job_starts == 0, "no job without START");

        // --------------------------------------------------------------------
        group = "error: size and alignment";
        for (k = 0; k < 8; k = k + 1) begin
            if (k != 2) begin
                op_clear;
                op_add(2'b10, 1'b1, B_ADDR, k, 32'h0000_0001, 0);
                op_add(2'b10, 1'b0, ID, k, 32'h0, 0);
                op_add(2'b10, 1'b0, IRQ_ENABLE, k, 32'h0, 0);
                op_add(2'b10, 1'b1, IRQ_ENABLE, k, 32'h3, 0);
                op_run;
                check(op_resp[0] && op_resp[1] && op_resp[2] && op_resp[3], "size not 32 bits");
            end
        end
        for (k = 1; k < 4; k = k + 1) begin
            op_clear;
            op_add(2'b10, 1'b1, B_ADDR + k, 3'b010, 32'h0000_0002, 0);
            op_add(2'b10, 1'b0, ID + k, 3'b010, 32'h0, 0);
            op_add(2'b10, 1'b1, IRQ_ENABLE + k, 3'b010, 32'h3, 0);
            op_add(2'b10, 1'b0, TILES + k, 3'b010, 32'h0, 0);
            op_run;
            check(op_resp[0] && op_resp[1] && op_resp[2] && op_resp[3], "address not aligned");
        end
        read_expect(B_ADDR, model[0], "error write changed nothing");
        read_expect(IRQ_ENABLE, 32'h0, "error write changed nothing");

        group = "error: no register";
        for (n = 0; n < 64; n = n + 1) begin
            hit = (n <= 4) || (n >= 8 && n <= 16) || (n >= 20 && n <= 25);
            if (!hit) begin
                write_error(4 * n, 32'hFFFF_FFFF, "write to no register");
                read_error(4 * n, "read of no register");
            end
        end
        for (n = 0; n < 9; n = n + 1) begin
            read_expect(8'h20 + 4 * n, model[n], "nothing changed by unmapped writes");
        end

        // --------------------------------------------------------------------
        group = "error: count values";
        set_job(1, 32'd7);
        write_error(B_COUNT, 32'd1025, "B_COUNT 1025");
        write_error(B_COUNT, 32'd2048, "B_COUNT 2048");
        write_error(B_COUNT, 32'h0000_0800, "B_COUNT bit 11");
        write_error(B_COUNT, 32'h8000_0000, "B_COUNT bit 31");
        read_expect(B_COUNT, 32'd7, "B_COUNT unchanged after error");
        set_job(1, 32'd1024);
        read_expect(B_COUNT, 32'd1024, "B_COUNT 1024");
        set_job(1, 32'd0);
        read_expect(B_COUNT, 32'd0, "B_COUNT 0");
        set_job(3, 32'd9);
        write_error(ROW_COUNT, 32'd0, "ROW_COUNT 0");
        write_error(ROW_COUNT, 32'd512, "ROW_COUNT 512");
        write_error(ROW_COUNT, 32'hFFFF_FFFF, "ROW_COUNT all ones");
        write_error(ROW_COUNT, 32'h0001_0001, "ROW_COUNT bit 16");
        read_expect(ROW_COUNT, 32'd9, "ROW_COUNT unchanged after error");
        set_job(3, 32'd511);
        read_expect(ROW_COUNT, 32'd511, "ROW_COUNT 511");
        set_job(3, 32'd1);
        read_expect(ROW_COUNT, 32'd1, "ROW_COUNT 1");

        // --------------------------------------------------------------------
        group = "idle and busy transfers";
        op_clear;
        op_add(2'b00, 1'b1, B_ADDR, 3'b010, 32'h0, 0);
        op_add(2'b01, 1'b1, B_ADDR, 3'b010, 32'h0, 0);
        op_add(2'b00, 1'b0, 8'h14, 3'b000, 32'h0, 0);
        op_add(2'b01, 1'b1, CTRL, 3'b010, 32'h1, 0);
        op_run;
        for (n = 0; n < 4; n = n + 1) begin
            check(op_done[n] && !op_resp[n] && op_cycles[n] == 1, "zero-wait OKAY");
        end
        check(job_starts == 0, "BUSY transfer started nothing");
        read_expect(B_ADDR, model[0], "IDLE transfer wrote nothing");

        group = "pipelined transfers";
        op_clear;
        op_add(2'b10, 1'b1, A_ADDR, 3'b010, 32'h0123_4567, 0);
        op_add(2'b11, 1'b0, A_ADDR, 3'b010, 32'h0, 0);
        op_add(2'b10, 1'b1, IRQ_ENABLE, 3'b010, 32'h2, 0);
        op_add(2'b10, 1'b0, IRQ_ENABLE, 3'b010, 32'h0, 0);
        op_add(2'b10, 1'b0, 8'h44, 3'b010, 32'h0, 0);
        op_add(2'b10, 1'b0, ID, 3'b010, 32'h0, 0);
        op_add(2'b10, 1'b1, B_COUNT, 3'b010, 32'd5000, 0);
        op_add(2'b10, 1'b0, B_COUNT, 3'b010, 32'h0, 0);
        op_add(2'b10, 1'b0, TILES, 3'b010, 32'h0, 2);
        op_add(2'b10, 1'b1, IRQ_ENABLE, 3'b001, 32'h0, 0);
        op_add(2'b10, 1'b0, IRQ_ENABLE, 3'b010, 32'h0, 0);
        op_run;
        model[4] = 32'h0123_4567;
        check(!op_resp[0] && !op_resp[1] && op_rdata[1] == 32'h0123_4567, "core write then read");
        check(!op_resp[2] && !op_resp[3] && op_rdata[3] == 32'h2, "fabric write then read");
        check(op_resp[4], "no register in a sequence");
        check(!op_resp[5] && op_rdata[5] == ID_VALUE, "ID after error");
        check(op_resp[6] && !op_resp[7] && op_rdata[7] == model[1], "value error in a sequence");
        check(!op_resp[8] && op_rdata[8] == count_value[5], "read after idle cycles");
        check(op_resp[9] && !op_resp[10] && op_rdata[10] == 32'h2, "size error in a sequence");
        write_ok(IRQ_ENABLE, 32'h0, "IRQ_ENABLE write");

        // --------------------------------------------------------------------
        group = "job, STATUS and busy errors";
        job_length = 400;
        for (n = 0; n < 9; n = n + 1) begin
            model[n] = job_legal(n, 32'h0F0F_0F0F + n) & job_mask(n);
            set_job(n, model[n]);
        end
        write_ok(CTRL, 32'h1, "START");
        hclk_cycles(4);
        check(job_starts == 1, "START gives one job_start");
        read_expect(STATUS, 32'h1, "STATUS BUSY");
        for (n = 0; n < 9; n = n + 1) begin
            write_error(8'h20 + 4 * n, job_legal(n, 32'h0000_0001), "job register write while busy");
        end
        write_error(CTRL, 32'h1, "START while busy");
        write_error(CTRL, 32'h0, "CTRL write 0 while busy");
        write_ok(STATUS, 32'h0, "STATUS write while busy");
        write_ok(C_COUNT, 32'h0, "counter write while busy");
        write_ok(IRQ_ENABLE, 32'h0, "fabric write while busy");
        for (n = 0; n < 9; n = n + 1) begin
            read_expect(8'h20 + 4 * n, model[n], "job register kept while busy");
        end
        check(job_starts == 1, "no second job_start");
        wait_core_idle;
        hclk_cycles(8);
        read_expect(STATUS, 32'h2, "STATUS DONE");
        write_ok(CTRL, 32'h1, "START again");
        hclk_cycles(2);
        read_expect(STATUS, 32'h1, "DONE cleared by START");
        wait_core_idle;
        hclk_cycles(8);
        read_expect(STATUS, 32'h2, "STATUS DONE again");
        job_length = 60;
        set_job(0, 32'h0000_0123);
        read_expect(B_ADDR, 32'h0000_0123, "write after job end");

        // --------------------------------------------------------------------
        group = "interrupt";
        write_ok(IRQ_STATUS, 32'h3, "clear IRQ_STATUS");
        read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
        write_ok(IRQ_ENABLE, 32'h1, "enable DONE");
        write_ok(CTRL, 32'h1, "START");
        check(irq == 1'b0, "irq low during job");
        wait_core_idle;
        hclk_cycles(12);
        check(irq == 1'b1, "irq on job end");
        read_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS DONE");
        write_ok(IRQ_STATUS, 32'h1, "W1C DONE");
        hclk_cycles(1);
        check(irq == 1'b0, "irq cleared");
        error_requests = error_requests + 1;
        hclk_cycles(12);
        check(irq == 1'b0, "ERROR masked");
        read_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS ERROR");
        write_ok(IRQ_ENABLE, 32'h3, "enable both");
        hclk_cycles(1);
        check(irq == 1'b1, "irq on enable");
        write_ok(IRQ_STATUS, 32'h1, "W1C DONE only");
        read_expect(IRQ_STATUS, 32'h2, "ERROR kept");
        write_ok(IRQ_STATUS, 32'h2, "W1C ERROR");
        hclk_cycles(1);
        check(irq == 1'b0, "irq low again");

        // single events at random phase, none lost
        for (k = 0; k < 60; k = k + 1) begin
            write_ok(IRQ_STATUS, 32'h3, "clear");
            #(($random(seed) & 32'h7FFF) % 9000);
            @(posedge clk);
            if (k % 3 == 0) begin
                done_requests = done_requests + 1;
            end else if (k % 3 == 1) begin
                error_requests = error_requests + 1;
            end else begin
                done_requests = done_requests + 1;
                @(posedge clk);
                @(posedge clk);
                error_requests = error_requests + 1;
            end
            polls = 0;
            @(posedge hclk);
            while (dut.u_host_irq.status != ((k % 3 == 0) ? 2'b01 : (k % 3 == 1) ? 2'b10 : 2'b11) && polls < 40) begin
                @(posedge hclk);
                polls = polls + 1;
            end
            check(polls < 40, "event reaches IRQ_STATUS");
        end

        // events in every cycle while the status is cleared
        write_ok(IRQ_STATUS, 32'h3, "clear");
        set_clear_hits = 0;
        error_requests = error_requests + 2000;
        for (k = 0; k < 150; k = k + 1) begin
            write_ok(IRQ_STATUS, 32'h2, "W1C under events");
        end
        wait (error_sent == error_requests);
        hclk_cycles(40);
        read_expect(IRQ_STATUS, 32'h2, "ERROR set after event stream");
        check(set_clear_hits > 0, "set and clear met in one cycle");
        write_ok(IRQ_STATUS, 32'h3, "clear");
        hclk_cycles(40);
        read_expect(IRQ_STATUS, 32'h0, "quiet after stream");

        // resets and the interrupt registers
        write_ok(IRQ_ENABLE, 32'h3, "enable both");
        error_requests = error_requests + 1;
        hclk_cycles(20);
        check(irq == 1'b1, "irq before core reset");
        pulse_rst_n(0, 16000);
        wait (core_rst_n);
        read_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS kept by rst_n");
        read_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept by rst_n");
        check(irq == 1'b1, "irq kept by rst_n");
        pulse_hresetn(0, 8000);
        wait (!hrst_n);
        wait (hrst_n);
        read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset by hresetn");
        read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset by hresetn");
        check(irq == 1'b0, "irq reset by hresetn");

        // a job goes on through hresetn and still sets DONE
        while (!dut.u_ahb_slave.alive_sync) @(posedge hclk);
        for (n = 0; n < 9; n = n + 1) model[n] = 32'd0;
        job_length = 200;
        write_ok(CTRL, 32'h1, "START before hresetn");
        fork
            pulse_hresetn(20000, 8000);
        join
        wait (hrst_n);
        wait_core_idle;
        hclk_cycles(12);
        read_expect(STATUS, 32'h2, "DONE after hresetn");
        read_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS DONE after hresetn");
        job_length = 60;

        // --------------------------------------------------------------------
        group = "core in reset";
        write_ok(IRQ_STATUS, 32'h3, "clear");
        set_job(7, 32'h1357_9BDF);
        rst_n = 1'b0;
        wait (!core_rst_n);
        while (dut.u_ahb_slave.alive_sync) @(posedge hclk);
        read_error(STATUS, "STATUS read in core reset");
        read_error(CTRL, "CTRL read in core reset");
        for (n = 0; n < 9; n = n + 1) begin
            write_error(8'h20 + 4 * n, 32'd5, "job write in core reset");
            read_error(8'h20 + 4 * n, "job read in core reset");
        end
        for (n = 0; n < 6; n = n + 1) begin
            read_error(C_COUNT + 4 * n, "counter read in core reset");
        end
        write_error(CTRL, 32'h1, "START in core reset");
        read_expect(ID, ID_VALUE, "ID in core reset");
        write_ok(IRQ_ENABLE, 32'h1, "IRQ_ENABLE in core reset");
        read_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE in core reset");
        write_ok(IRQ_ENABLE, 32'h0, "IRQ_ENABLE in core reset");
        rst_n = 1'b1;
        release_time = $time;

        // accesses from the first hclk cycle after release
        wait (core_rst_n);
        attempts = 0;
        hit = 1'b0;
        while (!hit && attempts < 40) begin
            time_mark = $time;
            single(1'b0, COL_BASE, 32'h0);
            if (!last_resp) hit = 1'b1;
            if (last_resp) check(time_mark < release_time + 12 * clk_period + 2 * hclk_period, "ERROR only until core left reset");
            attempts = attempts + 1;
        end
        check(hit && last_rdata == 32'd0, "COL_BASE reset by rst_n");
        for (n = 0; n < 9; n = n + 1) model[n] = 32'd0;

        // --------------------------------------------------------------------
        group = "first access after hresetn";
        set_job(0, KEPT_VALUE);
        set_job(7, OTHER_VALUE);
        for (start = 0; start < 4; start = start + 1) begin
            for (kind = 0; kind < 6; kind = kind + 1) begin
                for (fall = 0; fall < 2; fall = fall + 1) begin
                    // HRDATA is left at other data than the one expected
                    read_expect(COL_BASE, OTHER_VALUE, "read before hresetn");
                    hresetn_to_cycle(start, (fall == 0) ? hclk_period / 8 : 5 * hclk_period / 8);
                    op_clear;
                    case (kind)
                        0: op_add(2'b10, 1'b0, B_ADDR, 3'b010, 32'h0, 0);
                        1: op_add(2'b10, 1'b0, ID, 3'b010, 32'h0, 0);
                        2: op_add(2'b10, 1'b1, B_ADDR, 3'b010, FRESH_VALUE, 0);
                        3: op_add(2'b10, 1'b1, IRQ_ENABLE, 3'b010, 32'h3, 0);
                        4: op_add(2'b00, 1'b1, B_ADDR, 3'b010, FRESH_VALUE, 0);
                        default: op_add(2'b01, 1'b1, B_ADDR, 3'b010, FRESH_VALUE, 0);
                    endcase
                    op_run;
                    if (kind < 4) begin
                        hit = op_done[0] && !op_resp[0];
                        if (kind == 0) hit = hit && op_rdata[0] == KEPT_VALUE;
                        if (kind == 1) hit = hit && op_rdata[0] == ID_VALUE;
                        check(hit, "access in a first cycle after hresetn");
                    end else begin
                        hit = op_done[0] && !op_resp[0] && op_cycles[0] == 1;
                        check(hit, "IDLE or BUSY zero-wait OKAY after hresetn");
                    end
                    if (!hit && failed <= 40) begin
                        $display("      first cycles: %0s in cycle %0d, fall at %0d/8: %0s %08h after %0d wait states",
                                 (kind == 0) ? "B_ADDR read" : (kind == 1) ? "ID read" : (kind == 2) ? "B_ADDR write" :
                                 (kind == 3) ? "IRQ_ENABLE write" : (kind == 4) ? "IDLE" : "BUSY",
                                 start, (fall == 0) ? 1 : 5, op_resp[0] ? "ERROR" : "OKAY", op_rdata[0],
                                 op_cycles[0] - 1);
                    end
                    case (kind)
                        2: begin
                            read_expect(B_ADDR, FRESH_VALUE, "B_ADDR written in a first cycle after hresetn");
                            set_job(0, KEPT_VALUE);
                        end
                        3: read_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE written in a first cycle after hresetn");
                        4, 5: read_expect(B_ADDR, KEPT_VALUE, "IDLE or BUSY after hresetn wrote nothing");
                        default: ;
                    endcase
                end
            end
        end

        // the same in normal operation
        op_clear;
        op_add(2'b00, 1'b1, B_ADDR, 3'b010, FRESH_VALUE, 0);
        op_add(2'b01, 1'b1, B_ADDR, 3'b010, FRESH_VALUE, 0);
        op_run;
        check(op_done[0] && !op_resp[0] && op_cycles[0] == 1 && op_done[1] && !op_resp[1] && op_cycles[1] == 1,
              "IDLE and BUSY zero-wait OKAY");
        read_expect(B_ADDR, KEPT_VALUE, "IDLE and BUSY wrote nothing");
        write_ok(IRQ_ENABLE, 32'h0, "IRQ_ENABLE write");

        // hresetn in the wait states of a core register read
        for (k = 0; k < 4; k = k + 1) begin
            op_clear;
            op_add(2'b10, 1'b0, B_ADDR, 3'b010, 32'h0, 0);
            fork
                op_run;
                begin
                    @(posedge hclk);
                    repeat (k + 1) @(posedge hclk);
                    #(hclk_period / 4);
                    check(ahb_ready === 1'b0, "core read still in its wait states");
                    pulse_hresetn(0, 4 * hclk_period + 1);
                end
            join
            check(run_aborted, "core read cut by hresetn");
            @(posedge hclk);
            read_expect(B_ADDR, KEPT_VALUE, "B_ADDR after a read cut by hresetn");
        end

        // --------------------------------------------------------------------
        group = "hresetn in a write";
        step = 250;
        hreset_seen = 1'b0;
        core_reset_seen = 1'b0;
        kept_old = 0;
        took_new = 0;
        cut_okay = 0;
        cut_error = 0;
        for (offset = 0; offset < 32000; offset = offset + step) begin
            old_value = (offset % 500 == 0) ? 32'hAAAA_5555 : 32'h5555_AAAA;
            new_value = ~old_value;
            set_job(7, old_value);
            set_job(0, old_value);
            op_clear;
            op_add(2'b10, 1'b1, COL_BASE, 3'b010, new_value, 0);
            op_add(2'b10, 1'b1, B_ADDR, 3'b010, new_value, 0);
            fork
                op_run;
                pulse_hresetn(offset, hreset_length);
            join
            wait (hreset_seen);
            hreset_seen = 1'b0;

            // cycle 0 after the pin rises
            @(posedge hclk);
            op_clear;
            op_add(2'b10, 1'b0, COL_BASE, 3'b010, 32'h0, 0);
            op_add(2'b10, 1'b0, B_ADDR, 3'b010, 32'h0, 0);
            op_run;
            check(op_wait[0] == 0, "address phase taken in first cycle after hresetn");
            check(op_done[0] && !op_resp[0] && (op_rdata[0] == old_value || op_rdata[0] == new_value),
                  "COL_BASE old or new after hresetn");
            check(op_done[1] && !op_resp[1] &&
                  (op_rdata[1] == (old_value & 32'h0FFF_FFFF) || op_rdata[1] == (new_value & 32'h0FFF_FFFF)),
                  "B_ADDR old or new after hresetn");
            check(job_col_base == op_rdata[0], "job output matches read");
            if (op_rdata[0] == new_value) took_new = took_new + 1;
            else kept_old = kept_old + 1;
            model[7] = op_rdata[0];
            model[0] = op_rdata[1];
        end

        group = "hresetn in a read";
        for (offset = 0; offset < 32000; offset = offset + 2 * step) begin
            op_clear;
            op_add(2'b10, 1'b0, COL_BASE, 3'b010, 32'h0, 0);
            op_add(2'b10, 1'b0, A_ADDR, 3'b010, 32'h0, 0);
            fork
                op_run;
                pulse_hresetn(offset, hreset_length);
            join
            wait (hreset_seen);
            hreset_seen = 1'b0;
            @(posedge hclk);
            op_clear;
            op_add(2'b10, 1'b0, COL_BASE, 3'b010, 32'h0, 0);
            op_add(2'b10, 1'b0, ID, 3'b010, 32'h0, 0);
            op_run;
            check(op_wait[0] == 0, "address phase taken in first cycle after hresetn");
            check(op_done[0] && !op_resp[0] && op_rdata[0] == model[7], "COL_BASE unchanged by a cut read");
            check(op_done[1] && !op_resp[1] && op_rdata[1] == ID_VALUE, "ID after cut read");
        end

        // --------------------------------------------------------------------
        group = "rst_n in a write";
        for (offset = 0; offset < 40000; offset = offset + step) begin
            old_value = (offset % 500 == 0) ? 32'hAAAA_5555 : 32'h5555_AAAA;
            new_value = ~old_value;
            set_job(7, old_value);
            op_clear;
            op_add(2'b10, 1'b1, COL_BASE, 3'b010, new_value, 0);
            op_add(2'b10, 1'b0, B_ADDR, 3'b010, 32'h0, 0);
            fork
                op_run;
                pulse_rst_n(offset, reset_length);
            join
            check(!run_aborted && op_done[0] && op_done[1], "cut transfers end");
            if (op_resp[0]) cut_error = cut_error + 1;
            else cut_okay = cut_okay + 1;
            wait (core_reset_seen);
            wait (core_rst_n);
            core_reset_seen = 1'b0;
            stale_watch = 1'b1;
            attempts = 0;
            hit = 1'b0;
            while (!hit && attempts < 40) begin
                time_mark = $time;
                single(1'b0, COL_BASE, 32'h0);
                if (!last_resp) hit = 1'b1;
                if (last_resp) check(time_mark < release_time + 12 * clk_period + 2 * hclk_period, "ERROR only until core left reset");
                attempts = attempts + 1;
            end
            check(hit && last_rdata == 32'd0, "COL_BASE at reset value after rst_n");
            hclk_cycles(4);
            stale_watch = 1'b0;
            for (n = 0; n < 9; n = n + 1) model[n] = 32'd0;
        end

        group = "rst_n in a read";
        for (offset = 0; offset < 40000; offset = offset + 2 * step) begin
            set_job(7, 32'h0F0F_F0F0);
            op_clear;
            op_add(2'b10, 1'b0, COL_BASE, 3'b010, 32'h0, 0);
            op_add(2'b10, 1'b0, ID, 3'b010, 32'h0, 0);
            fork
                op_run;
                pulse_rst_n(offset, reset_length);
            join
            check(op_done[0] && op_done[1] && !op_resp[1] && op_rdata[1] == ID_VALUE, "cut read ends");
            check(op_resp[0] || op_rdata[0] == 32'h0F0F_F0F0 || op_rdata[0] == 32'd0, "cut read value");
            wait (core_reset_seen);
            wait (core_rst_n);
            core_reset_seen = 1'b0;
            stale_watch = 1'b1;
            attempts = 0;
            hit = 1'b0;
            while (!hit && attempts < 40) begin
                single(1'b0, COL_BASE, 32'h0);
                if (!last_resp) hit = 1'b1;
                attempts = attempts + 1;
            end
            check(hit && last_rdata == 32'd0, "COL_BASE at reset value after rst_n");
            stale_watch = 1'b0;
        end

        // --------------------------------------------------------------------
        group = "summary";
        check(monitor_errors == 0, "monitors");
        $display("core write data phase %0d to %0d hclk cycles, read %0d to %0d", write_min, write_max, read_min, read_max);
        $display("set and clear in one cycle seen %0d times", set_clear_hits);
        $display("hresetn sweep: %0d writes kept old, %0d took new, %0d requests taken after the cut", kept_old, took_new, late_takes);
        $display("rst_n sweep: cut write %0d OKAY, %0d ERROR, %0d cycles abandoning", cut_okay, cut_error, abandons);
        check(kept_old > 0 && took_new > 0 && cut_okay > 0 && cut_error > 0, "sweeps reach both outcomes");
        $display("hresetn watch: %0d resets while idle, %0d in a wait state, %0d with faults", watch_idle, watch_waiting,
                 watch_faults);
        check(watch_faults == 0, "HREADYOUT high and OKAY in hresetn");
        check(watch_idle > 0 && watch_waiting > 0, "hresetn watched while idle and in a wait state");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "host_if unit test failed");
        $finish;
    end

    // overall limit
    initial begin
        #200000000;
        $display("FAIL simulation time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host_if unit test timed out");
    end

endmodule
