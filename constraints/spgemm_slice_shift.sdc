# ------------------------------------------------------------------------------
# spgemm_slice_shift.sdc
# Slice constraints in scan shift mode
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds the scan enable and test mode high, so scan flops take
# their scan inputs, clock gates pass the clock and resets come from the pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The reset stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/spgemm_slice_common.sdc
source constraints/spgemm_slice_ports.sdc
source constraints/spgemm_slice_scan.sdc
