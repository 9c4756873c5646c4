# ------------------------------------------------------------------------------
# constraints.tcl
# One mode's signed-off constraints, written out resolved
# ------------------------------------------------------------------------------

source flow/common.tcl

# Port budgets count from the register nearest the clock's mean arrival at
# the session's corner, so the constraints are read as sign-off reads them:
# one corner, with the extracted parasitics in and the clocks propagated.
read_libraries $::env(FLOW_CORNER)
read_db $::env(FLOW_IN)
read_spef [file rootname $::env(FLOW_IN)].spef

set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(FLOW_OUT)
