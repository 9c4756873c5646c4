# ------------------------------------------------------------------------------
# spgemm_scan.sdc
# Top scan port budgets
# ------------------------------------------------------------------------------

set scan_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs
