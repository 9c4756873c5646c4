# ------------------------------------------------------------------------------
# spgemm_slice_func.sdc
# Slice constraints in functional mode
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/spgemm_slice_common.sdc
source constraints/spgemm_slice_ports.sdc
source constraints/spgemm_slice_scan.sdc
