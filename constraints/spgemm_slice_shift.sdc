# ------------------------------------------------------------------------------
# spgemm_slice_shift.sdc
# Slice constraints in scan shift mode
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds test mode high, so clock gates pass the clock and resets
# come from the pin. The scan enable stays free, so that its paths to the
# scan flops are timed at the shift period, as are the capture paths.
set_case_analysis 1 [get_ports test_mode]
# The reset stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/spgemm_slice_common.sdc
source constraints/spgemm_slice_ports.sdc
source constraints/spgemm_slice_scan.sdc
