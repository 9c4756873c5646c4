// -----------------------------------------------------------------------------
// spgemm_tb_pkg.sv
// Shared checking and random functions of the testbench
// -----------------------------------------------------------------------------

package spgemm_tb_pkg;

    // -------------------------------------------------------------------------
    // Failure reporting
    // -------------------------------------------------------------------------

    int failures = 0;
    int printed  = 0;

    // Printing stops after 60 lines to keep a broken run readable, but every
    // failure is still counted.
    function automatic void fail(input string message);
        failures = failures + 1;
        if (printed < 60) begin
            $display("BENCH FAIL %t %s", $realtime, message);
            printed = printed + 1;
        end
    endfunction

    function automatic void note(input string message);
        $display("           %t %s", $realtime, message);
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    // Own generator so that a seed gives the same run on every simulator
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic void random_seed(input int unsigned seed);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 64'd0) begin
            random_state = 64'd1;
        end
    endfunction

    function automatic int unsigned random32();
        longint unsigned x;
        x = random_state;
        x = x ^ (x >> 12);
        x = x ^ (x << 25);
        x = x ^ (x >> 27);
        random_state = x;
        return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(input int low, input int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit random_percent(input int percent);
        return int'(random32() % 100) < percent;
    endfunction

endpackage
