# ------------------------------------------------------------------------------
# global_place.tcl
# Global placement, scan stitching and port registers
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/stitch.tcl
load_stage

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# Synthesis buffers are sized for no wire at all; repair rebuilds what the
# placed wires need.
remove_buffers
repair_design -pre_placement -buffer_gain 4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set density [dict get {spgemm_slice 0.62 spgemm 0.60} $level]
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each slice has four chains. The top keeps its flops looped on themselves
# until its chains cross the fabric clock through a lockup latch.
if {$level eq "spgemm_slice"} {
    set lengths [stitch_chains [scan_flops_in_order 10.0] 4 0]
    record scan_chains [join $lengths ,]
}

# ------------------------------------------------------------------------------
# Port register row
# ------------------------------------------------------------------------------

if {$level eq "spgemm"} {
    source flow/spgemm/port_registers.tcl
    record port_row_cells [move_port_registers mem_*]
}
buffer_ports -inputs -outputs

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
record global_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]

save_stage

