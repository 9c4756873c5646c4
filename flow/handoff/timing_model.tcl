# ------------------------------------------------------------------------------
# timing_model.tcl
# Top timing model at one corner
# ------------------------------------------------------------------------------

source flow/common.tcl

# One corner a session, as for the slice's models, and the constraints are
# read without set_driving_cell: the chip's own clock tree replaces the
# driver of the clock port.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $::env(FLOW_IN)

set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc [flow_sdc]
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

read_spef [file rootname $::env(FLOW_IN)].spef

set output $::env(FLOW_OUT)
write_timing_model -library_name [file rootname [file tail $output]] $output
