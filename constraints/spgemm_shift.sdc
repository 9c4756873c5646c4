# ------------------------------------------------------------------------------
# spgemm_shift.sdc
# Top constraints in scan shift mode
# ------------------------------------------------------------------------------

# The tester drives both clocks in phase during shift.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Shift mode holds the scan enable and test mode high, so scan flops take
# their scan inputs, clock gates pass the clock and resets come from the pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/spgemm_common.sdc

# Resets are driven by the tester, in phase with the clocks
set reset_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core   -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core   -min 0             [get_ports rst_n]
set_input_delay {*}$fabric -max $reset_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0             [get_ports hresetn]
