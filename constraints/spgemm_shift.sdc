# ------------------------------------------------------------------------------
# spgemm_shift.sdc
# Top constraints in scan shift mode
# ------------------------------------------------------------------------------

# The tester drives both clocks in phase during shift.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Shift mode holds test mode high, so clock gates pass the clock and resets
# come from the pin. The scan enable stays free, so that its paths to the
# scan flops are timed at the shift period, as are the capture paths.
set_case_analysis 1 [get_ports test_mode]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/spgemm_common.sdc
source constraints/spgemm_ports.sdc
set scan_share 0.4
source constraints/spgemm_scan.sdc
