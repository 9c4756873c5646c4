# ------------------------------------------------------------------------------
# spgemm_flow.sdc
# Top constraints for placement and repair
# ------------------------------------------------------------------------------

# The scan enable and test mode are left free here, so that repair also
# sees the shift paths at the functional period.
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

source constraints/spgemm_common.sdc
source constraints/spgemm_ports.sdc
source constraints/spgemm_scan.sdc

# Scan ports, the scan enable and test mode serve only shift, at the tester's
# 10 ns period, so their paths are given ten core cycles here.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode scan_in[*]}]
# The same for the scan outputs.
set_multicycle_path 10 -setup -to [get_ports {scan_out[*]}]
# Hold stays at the launch edge, counted in the capture clock.
set_multicycle_path 9 -hold -end -from [get_ports {scan_en test_mode scan_in[*]}]
# Hold stays at the launch edge, counted in the capture clock.
set_multicycle_path 9 -hold -end -to [get_ports {scan_out[*]}]

# Both resets are asserted asynchronously and released through reset
# synchronizers, so the pin is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# The clocks are asynchronous and cross only through synchronized handshakes,
# so setup is bounded to one core period. Hold stays checked, as in shift,
# where both clocks run in phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The return direction of the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
