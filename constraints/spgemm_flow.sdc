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
set scan_share 0.1
source constraints/spgemm_scan.sdc

# The scan enable and test mode serve only shift, at the tester's 10 ns
# period, so their paths are given ten core cycles here, less the tester's
# 4 ns share set with the scan controls. The scan ports keep
# the one-cycle bound of functional mode, which ten cycles here had left
# unrepaired (run 33: the east slices' scan outputs 363 ps short).
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
# Hold stays at the launch edge, counted in the capture clock.
set_multicycle_path 9 -hold -end -from [get_ports {scan_en test_mode}]

# Both resets are asserted asynchronously and released through reset
# synchronizers, so the pin is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# hresetn reaches the slave's ready and response outputs only through the
# reset synchronizer's test-mode bypass. Functional mode holds test_mode at 0
# and shift mode holds hresetn at 1, so neither signed-off mode has the path,
# which exists here only because test_mode is left free.
set_false_path -from [get_ports hresetn] -to [get_ports {ahb_readyout ahb_resp}]

# The clocks are asynchronous and cross only through synchronized handshakes,
# so setup is bounded to one core period. Hold stays checked, as in shift,
# where both clocks run in phase. The bound starts at the registers only: an
# input port budgeted against clk (the scan controls and scan inputs) would
# otherwise take it to hclk flops in place of its ten shift cycles, which
# made misses of up to 714 ps after the tree that exist only here (runs 22 to
# 31).
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk -clock_pins] -to [get_clocks clk]
# The return direction of the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks hclk]
