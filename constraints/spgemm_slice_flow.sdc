# ------------------------------------------------------------------------------
# spgemm_slice_flow.sdc
# Slice constraints for placement and repair
# ------------------------------------------------------------------------------

# The scan enable and test mode are left free here, so that repair also
# sees the shift paths at the functional period.
create_clock -name clk -period 1000 [get_ports clk]

source constraints/spgemm_slice_common.sdc
source constraints/spgemm_slice_ports.sdc
source constraints/spgemm_slice_scan.sdc

# Scan ports, the scan enable and test mode serve only shift, at the tester's
# 10 ns period, so their paths are given ten core cycles here. The scan
# controls keep the tester's 4 ns share of that period.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode scan_in[*]}]
# The same for the scan outputs.
set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
# Hold stays at the launch edge, counted in the capture clock.
set_multicycle_path 9 -hold -end -from [get_ports {scan_en test_mode scan_in[*]}]
# Hold stays at the launch edge, counted in the capture clock.
set_multicycle_path 9 -hold -end -to [get_ports {scan_out[*]}]
