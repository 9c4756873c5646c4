# ------------------------------------------------------------------------------
# reference.tcl
# Top port group slack on the routed netlist
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/handoff/port_groups.tcl

read_libraries $::env(FLOW_CORNER)
read_db $::env(FLOW_IN)
read_spef [file rootname $::env(FLOW_IN)].spef
read_sdc flow/handoff/readback.sdc

set file [open $::env(FLOW_OUT) w]
foreach line [port_group_slacks] {
    puts $file $line
}
close $file
