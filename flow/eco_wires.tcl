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
