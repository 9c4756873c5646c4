# ------------------------------------------------------------------------------
# spgemm_slice_ports.sdc
# Slice functional port budgets
# ------------------------------------------------------------------------------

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

# Reset, registered and pipelined by the top. The top's share is one
# register beside the slice and its wire; inside the slice the reset fans out
# to every counter and to clock gate enables, whose gates are clocked early,
# so the slice takes the larger share (run 32: the histogram counter gate's
# enable missed by 68.5 ps after the tree at a 400 ps share each).
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
