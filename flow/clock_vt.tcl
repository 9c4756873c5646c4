# ------------------------------------------------------------------------------
# clock_vt.tcl
# Clock arrival trim on the routed database by Vt flavours of the tree's cells
# ------------------------------------------------------------------------------

# The tree is balanced on placement estimates, and its long nets read tens of
# picoseconds otherwise once routed, each its own way (runs/seventh_pass.rst,
# section 4): in run 51 the top's registers spread over 133.4 ps at SS on the
# sign-off parasitics. The flavours of one cell share their layout, so a
# tree cell swapped between RVT, LVT and SLVT moves the arrivals below it
# without a new route. Needs flow/clock_pins.tcl and the routed parasitics,
# and the constraints read again afterwards, since their port references are
# registers chosen by clock arrival.

# A register or macro clock pin, where the tree ends
proc clock_vt_is_sink {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
    }
    return [is_flop_clock_pin $iterm]
}

proc clock_vt_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Flavours from slow to fast, and a cell's place among them (-1 for none)
set clock_vt_order {R L SL}
proc clock_vt_rank {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return -1
    }
    return [lsearch $::clock_vt_order $vt]
}

# The flavour one step faster (+1) or slower (-1), if the library has it
proc clock_vt_flavour {master step} {
    set rank [clock_vt_rank $master]
    if {$rank < 0} {
        return ""
    }
    set index [expr {$rank + $step}]
    if {$index < 0 || $index >= [llength $::clock_vt_order]} {
        return ""
    }
    set name [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]_ASAP7_75t_[lindex $::clock_vt_order $index]
    return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

# The tree below a clock port: every cell with its depth and the sink pins
# below it. A slice's pin counts as one sink at its arrival plus the mean
# register insertion behind it.
proc clock_vt_tree {port} {
    set queue [list [list [[[block] findBTerm $port] getNet] 0 ""]]
    set cells {}
    set children [dict create "" {}]
    set direct [dict create "" {}]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[clock_vt_is_sink $iterm]} {
                dict lappend direct $parent [iterm_name $iterm]
                continue
            }
            set inst [$iterm getInst]
            set out [clock_vt_output_net $inst]
            if {$out eq ""} {
                continue
            }
            set name [$inst getName]
            lappend cells [list $name [expr {$depth + 1}]]
            dict lappend children $parent $name
            dict set children $name {}
            dict set direct $name {}
            lappend queue [list $out [expr {$depth + 1}] $name]
        }
    }
    # Sinks below each cell, deepest cells first
    set sinks [dict create]
    foreach entry [lsort -integer -decreasing -index 1 $cells] {
        set name [lindex $entry 0]
        set below [dict get $direct $name]
        foreach child [dict get $children $name] {
            lappend below {*}[dict get $sinks $child]
        }
        dict set sinks $name $below
    }
    set all [dict get $direct ""]
    foreach child [dict get $children ""] {
        lappend all {*}[dict get $sinks $child]
    }
    return [list $cells $sinks $all]
}

# Late arrival at SS of every sink, in ps
proc clock_vt_arrivals {sinks insertion} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach sink $sinks {
        set time [clock_arrival_ps [sta::find_pin $sink] slow]
        if {$time eq ""} {
            continue
        }
        if {[string match u_slice*/clk $sink]} {
            set time [expr {$time + $insertion}]
        }
        dict set arrivals $sink $time
    }
    return $arrivals
}

proc clock_vt_mean {arrivals sinks} {
    set sum 0.0
    set count 0
    foreach sink $sinks {
        if {[dict exists $arrivals $sink]} {
            set sum [expr {$sum + [dict get $arrivals $sink]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc clock_vt_spread {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    return [expr {[lindex $times end] - [lindex $times 0]}]
}

# Worst output slew at SS over the given cells, in ps
proc clock_vt_slew {names} {
    set worst 0.0
    foreach name $names {
        set out [clock_vt_output_net [[block] findInst $name]]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} {
                set worst [expr {max($worst, [get_property [sta::find_pin [iterm_name $iterm]] slew_max])}]
            }
        }
    }
    return $worst
}

# Level by level from the port, each cell whose sinks' mean lies more than
# the tolerance from the mean of all sinks takes the next faster or slower
# flavour. A cell whose sinks then lie no nearer, or whose output slew rises
# above the tree's worst before the trim, goes back, and so do those that
# take setup below where it was (or below zero). Returns the swaps as
# {instance master} pairs and records the spread before and after.
proc trim_clock_vt {port {tolerance 3.0}} {
    set insertion [expr {[llength [macro_instances spgemm_slice u_slice*]] ? [slice_model_insertion_ps] : 0.0}]
    lassign [clock_vt_tree $port] cells sinks all
    set arrivals [clock_vt_arrivals $all $insertion]
    set target [clock_vt_mean $arrivals $all]
    set spread [clock_vt_spread $arrivals]
    set slew_limit [clock_vt_slew [lmap cell $cells {lindex $cell 0}]]
    set setup_floor [expr {min(0.0, [clock_vt_wns])}]
    set deepest [tcl::mathfunc::max 0 {*}[lmap cell $cells {lindex $cell 1}]]
    set original [dict create]
    foreach cell $cells {
        set name [lindex $cell 0]
        dict set original $name [[[[block] findInst $name] getMaster] getName]
    }
    for {set depth 1} {$depth <= $deepest} {incr depth} {
        set tried {}
        foreach cell $cells {
            lassign $cell name level
            if {$level != $depth} {
                continue
            }
            set mean [clock_vt_mean $arrivals [dict get $sinks $name]]
            if {$mean eq "" || abs($mean - $target) <= $tolerance} {
                continue
            }
            set master [[[[block] findInst $name] getMaster] getName]
            set flavour [clock_vt_flavour $master [expr {$mean > $target ? 1 : -1}]]
            if {$flavour eq ""} {
                continue
            }
            replace_cell $name $flavour
            lappend tried [list $name $master $flavour [expr {$mean - $target}]]
        }
        if {![llength $tried]} {
            continue
        }
        set arrivals [clock_vt_arrivals $all $insertion]
        set undone 0
        foreach entry $tried {
            lassign $entry name master flavour before
            set after [expr {[clock_vt_mean $arrivals [dict get $sinks $name]] - $target}]
            if {abs($after) >= abs($before) || [clock_vt_slew [list $name]] > $slew_limit} {
                replace_cell $name $master
                incr undone
            }
        }
        if {[clock_vt_setup_guard $cells $original $sinks $setup_floor] || $undone} {
            set arrivals [clock_vt_arrivals $all $insertion]
        }
    }
    set swaps {}
    foreach cell $cells {
        set name [lindex $cell 0]
        set master [[[[block] findInst $name] getMaster] getName]
        if {$master ne [dict get $original $name]} {
            lappend swaps [list $name $master]
        }
    }
    record clock_vt_trim [format "%d cells swapped, spread at SS %.1f ps before, %.1f after, over %d sinks; setup %.1f ps, no lower than %.1f" \
        [llength $swaps] $spread [clock_vt_spread $arrivals] [dict size $arrivals] [clock_vt_wns] $setup_floor]
    return $swaps
}

# Worst setup slack at SS between registers, in ps. Port paths count from a
# reference register that the constraints choose when they are read, which
# the trim moves; they are judged once the constraints are read again.
proc clock_vt_wns {} {
    set worst 1e9
    foreach end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -scenes slow] {
        set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
    return $worst
}

# A pin's name without the escapes of the database's instance names
proc clock_vt_plain {name} {
    return [string map {\\ ""} $name]
}

# Swaps that take setup between registers below the floor go back, the
# deepest first: a cell made slower above the path's start, or one made
# faster above its end. Returns whether any went back.
proc clock_vt_setup_guard {cells original sinks floor} {
    if {[clock_vt_wns] >= $floor} {
        return 0
    }
    set owners [dict create]
    foreach cell $cells {
        lassign $cell name depth
        set master [[[[block] findInst $name] getMaster] getName]
        set before [dict get $original $name]
        if {$master eq $before} {
            continue
        }
        set role [expr {[clock_vt_rank $master] > [clock_vt_rank $before] ? "faster" : "slower"}]
        foreach sink [dict get $sinks $name] {
            dict lappend owners [clock_vt_plain $sink] [list $depth $name $role]
        }
    }
    set undone 0
    for {set round 0} {$round < 10 && [clock_vt_wns] < $floor} {incr round} {
        set back {}
        foreach end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -scenes slow \
                -group_path_count 200 -slack_max $floor] {
            set from [file dirname [clock_vt_plain [get_full_name [get_property $end startpoint]]]]
            set to [file dirname [clock_vt_plain [get_full_name [get_property $end endpoint]]]]
            foreach {pin role} [list $from/CLK slower $from/clk slower $to/CLK faster $to/clk faster] {
                if {![dict exists $owners $pin]} {
                    continue
                }
                set found ""
                foreach owner [lsort -integer -decreasing -index 0 [dict get $owners $pin]] {
                    lassign $owner depth name kind
                    if {$kind eq $role && [[[[block] findInst $name] getMaster] getName] ne [dict get $original $name]} {
                        set found $name
                        break
                    }
                }
                if {$found ne "" && $found ni $back} {
                    lappend back $found
                }
            }
        }
        if {![llength $back]} {
            break
        }
        foreach name $back {
            replace_cell $name [dict get $original $name]
            incr undone
        }
        sta::worst_slack_cmd max
    }
    return [expr {$undone > 0}]
}
