# ------------------------------------------------------------------------------
# channels.tcl
# Channels between the slice instances of the top
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=DATABASE openroad -no_init -exit scripts/checks/channels.tcl
source [file dirname [info script]]/common.tcl

read_db [required_file CHECK_DB]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set widest 12.0
set orientations {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}

# ------------------------------------------------------------------------------
# Slice instances
# ------------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spgemm_slice"} {
        lappend slices $inst
    }
}
set names [lsort [lmap inst $slices {$inst getName}]]
result [expr {$names eq [dict keys $orientations]}] "slice instances" [llength $slices] [dict keys $orientations]

foreach inst $slices {
    set name [$inst getName]
    if {![dict exists $orientations $name]} {
        continue
    }
    set wanted [dict get $orientations $name]
    result [expr {[$inst getOrient] eq $wanted}] "orientation $name" [$inst getOrient] $wanted
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}}] "placed $name" [$inst getPlacementStatus] "placed"
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The slices stand in one row from u_slice0 in the west to u_slice3 in the
# east, and each channel is the gap between neighbours that face each other.
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set order [lmap inst $row {$inst getName}]
result [expr {$order eq [dict keys $orientations]}] "slice order west to east" [join $order ,] [join [dict keys $orientations] ,]

for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}]]
    set east [lindex $row $index]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set label "channel [$west getName] to [$east getName]"
    set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    if {$overlap <= 0} {
        result 0 $label "not side by side" "in one row"
        continue
    }
    set width [expr {double([$east_box xMin] - [$west_box xMax]) / $units}]
    result [expr {$width > 0 && $width <= $widest}] $label [format "%.3f um" $width] "above 0, at most $widest um"
}

finish
