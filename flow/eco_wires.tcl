# ------------------------------------------------------------------------------
# eco_wires.tcl
# Routed wires kept through an ECO round
# ------------------------------------------------------------------------------

# Signal nets with a wire
proc wired_nets {} {
    set wired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }
    return $wired
}

# Nets wired before and not now. Each must be one the edits changed: the
# global router's incremental mode destroys the wire of every net that it
# has seen change, even one that changed back.
proc lost_wires {before changed} {
    set after [wired_nets]
    set listed {}
    foreach name $changed {
        dict set listed $name 1
    }
    set lost {}
    set unlisted {}
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend lost $name
            if {![dict exists $listed $name]} {
                lappend unlisted $name
            }
        }
    }
    if {[llength $unlisted]} {
        error "[llength $unlisted] unchanged nets lost their wires, [lindex $unlisted 0] first"
    }
    return $lost
}

# Nets whose wire ends on an M2 point over one of their own pins, on an edge
# of the tiles of the detailed router's first three passes: 7 gcells wide,
# shifted by 0, 2 and 5 gcells. The router's incremental mode stops there
# with DRT-1231 when the pin's access points lie in the other tile (run 47's
# top: three such nets, each costing a round).
proc edge_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    set origin_x [lindex [$grid getGridX] 0]
    set origin_y [lindex [$grid getGridY] 0]
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $decoder begin $wire
        set layer ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
            }
            if {$layer ne "M2" || ($op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT)} {
                continue
            }
            lassign [$decoder getPoint] x y
            set on_edge 0
            foreach shift {0 2 5} {
                if {([expr {$x - $origin_x + $shift * $step_x}] % (7 * $step_x)) == 0
                    || ([expr {$y - $origin_y + $shift * $step_y}] % (7 * $step_y)) == 0} {
                    set on_edge 1
                }
            }
            if {!$on_edge} {
                continue
            }
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set found [$net getName] 1
                }
            }
        }
    }
    return [dict keys $found]
}
