# ------------------------------------------------------------------------------
# spgemm_slice_common.sdc
# Slice margins, drive, load and port budgets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock margins and variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Broadcast input
set bcast_inputs [get_ports {bcast_valid bcast_last bcast_tile[*] bcast_row[*] bcast_a_value[*] bcast_b_valid[*] bcast_b_col[*] bcast_b_value[*]}]
set_input_delay {*}$core -max 400 $bcast_inputs
set_input_delay {*}$core -min 0   $bcast_inputs

# Credit output
set credit_outputs [get_ports {bcast_credit bcast_release}]
set_output_delay {*}$core -max 600 $credit_outputs
set_output_delay {*}$core -min 0   $credit_outputs

# C output
set c_outputs [get_ports {cout_valid[*] cout_key[*] cout_value[*] cout_tile[*] cout_done}]
set_output_delay {*}$core -max 600 $c_outputs
set_output_delay {*}$core -min 0   $c_outputs
set_input_delay  {*}$core -max 400 [get_ports cout_ready]
set_input_delay  {*}$core -min 0   [get_ports cout_ready]

# Reset, registered and pipelined by the top
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# Scan
set scan_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs
