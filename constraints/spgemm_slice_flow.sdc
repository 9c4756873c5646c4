# ------------------------------------------------------------------------------
# spgemm_slice_flow.sdc
# Slice constraints for placement and repair
# ------------------------------------------------------------------------------

# The scan enable and test mode are left free here, so that repair also
# sees the shift paths at the functional period.
create_clock -name clk -period 1000 [get_ports clk]

source constraints/spgemm_slice_common.sdc

# The scan enable and test mode change only between shift and capture, at the
# tester's 10 ns period, so their trees are given ten core cycles.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
# Hold stays at the launch edge.
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
