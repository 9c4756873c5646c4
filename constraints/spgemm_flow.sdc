# ------------------------------------------------------------------------------
# spgemm_flow.sdc
# Top constraints for placement and repair
# ------------------------------------------------------------------------------

# The scan enable and test mode are left free here, so that repair also
# sees the shift paths at the functional period.
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

source constraints/spgemm_common.sdc

# The scan enable and test mode change only between shift and capture, at the
# tester's 10 ns period, so their trees are given ten core cycles.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
# Hold stays at the launch edge.
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

# Both resets are asserted asynchronously and released through reset
# synchronizers, so the pin is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# The clocks are asynchronous and cross only through synchronized handshakes,
# so setup is bounded to one core period. Hold stays checked, as in shift,
# where both clocks run in phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The return direction of the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
