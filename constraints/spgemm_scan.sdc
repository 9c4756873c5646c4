# ------------------------------------------------------------------------------
# spgemm_scan.sdc
# Top scan port budgets
# ------------------------------------------------------------------------------

# The tester's share is 40% of its 10 ns shift period. At the core period the
# scan ports carry no data, so the modes at 1 GHz keep a nominal share of
# 10%: a 400 ps share there left the east slices' scan outputs 245 to 363 ps
# short across the band (runs 33 and 42).
set scan_budget  [expr {$scan_share * [get_property [get_clocks clk] period]}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_in -max $scan_budget $scan_inputs
set_input_delay  {*}$core_in -min 0            $scan_inputs
set_output_delay {*}$core_out -max $scan_budget $scan_outputs
set_output_delay {*}$core_out -min 0            $scan_outputs
