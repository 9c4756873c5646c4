# ------------------------------------------------------------------------------
# pins.tcl
# Slice pin plan on the south edge
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/ports.tcl
load_stage

# Every signal pin lies on M5 on the south edge, with clk in the middle. Pins
# take slots at equal steps either side of clk, and the die width keeps each
# slot and its mirror image on an M5 track, so the one plan serves instances
# placed R0 and MY alike. The C output and credit leave west of clk, and the
# reset and broadcast input enter east of it.
set pitch      0.192
set pin_size   {0.024 0.48}
set die_width  [microns [[[block] getDieArea] dx]]
set center     [expr {$die_width / 2.0}]

proc place_side {names direction} {
    global center pitch pin_size
    set slot 1
    foreach name $names {
        set x [expr {$center + $direction * $slot * $pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
        incr slot
    }
}

set west_ports [ports_of {
    bcast_credit bcast_release
    cout_ready cout_done cout_valid* cout_tile* cout_key* cout_value*
    scan_out* scan_in* scan_en test_mode
}]
set east_ports [ports_of {
    rst_n
    bcast_valid bcast_last bcast_b_valid* bcast_tile* bcast_row* bcast_a_value* bcast_b_col* bcast_b_value*
}]

place_pin -pin_name clk -layer M5 -location [list $center 0] -pin_size $pin_size -force_to_die_boundary
place_side $west_ports -1
place_side $east_ports 1

set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne ""} {
    error "ports without a pin: $unplaced"
}
record pin_span_um [format %.3f [expr {2 * $pitch * max([llength $west_ports], [llength $east_ports])}]]

save_stage
