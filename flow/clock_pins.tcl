# ------------------------------------------------------------------------------
# clock_pins.tcl
# Macro clock pins around the tree builder, and clock arrival reports
# ------------------------------------------------------------------------------

# Late arrival of a rising clock at a pin in one scene, in ps
proc clock_arrival_ps {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $scene} {
            set time [$path arrival]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    if {$arrival eq ""} {
        return ""
    }
    return [expr {$arrival * 1e12}]
}

# Clock pins of the macros (SRAMs and, at the top, slices), as
# {instance net} pairs, taken off their nets.
proc hold_macro_clock_pins {} {
    set held {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend held [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    record held_clock_pins [llength $held]
    return $held
}

# Clock nets of the tree grown below a net, with the depth of each
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match clkbuf_pin_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne $net} {
                    lappend found [list [$out getNet] [expr {$depth + 1}]]
                    lappend queue [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Whether a net drives register clock pins
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

# Each held clock pin goes onto the register tree of its former net: an SRAM
# onto the nearest leaf net, so that it is clocked with the registers around
# it. A pin listed in early (instance name to ps) goes onto the tree net
# whose driver's arrival in the slow scene is nearest the registers' mean less
# that much, nearest the pin among equals, so that the registers behind the
# pin (a slice's own tree) are clocked with the top's.
proc hang_macro_clock_pins {held {early {}}} {
    if {[llength $early]} {
        set_propagated_clock [all_clocks]
        sta::worst_slack_cmd max
    }
    set report [open $::reports/clock_pins.txt w]
    foreach entry $held {
        lassign $entry inst_name net_name
        set inst [[block] findInst $inst_name]
        set iterm [$inst findITerm clk]
        set root [[block] findNet $net_name]
        lassign [$inst getLocation] px py
        set best ""
        set best_cost ""
        if {[dict exists $early $inst_name]} {
            set leaves {}
            foreach tree_entry [tree_nets $root] {
                set net [lindex $tree_entry 0]
                if {[drives_registers $net]} {
                    lappend leaves $net
                }
            }
            set target [expr {[mean_leaf_arrival $leaves] - [dict get $early $inst_name]}]
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {[$box yMin] - [dbu 3.0]}]
            foreach tree_entry [tree_nets $root] {
                set net [lindex $tree_entry 0]
                if {[llength [$net getBTerms]]} {
                    continue
                }
                set arrival [net_arrival_ps $net slow]
                if {$arrival eq ""} {
                    continue
                }
                lassign [driver_location $net] dx dy
                set distance [microns [expr {abs($dx - $px) + abs($dy - $py)}]]
                set estimate [expr {$arrival + 40.0 + 0.1 * $distance}]
                set cost [expr {abs($estimate - $target) + 0.05 * $distance}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                }
            }
            puts $report [format "%-24s target %.1f ps" $inst_name $target]
            if {$best ne ""} {
                set best [pin_driver $best $inst_name $px $py BUFx16f_ASAP7_75t_L]
            }
        } else {
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach tree_entry [tree_nets $root] {
                set net [lindex $tree_entry 0]
                if {![drives_registers $net]} {
                    continue
                }
                lassign [driver_location $net] dx dy
                set cost [expr {abs($dx - $px) + abs($dy - $py)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                }
            }
            if {$best ne ""} {
                set best [sram_leaf $best $inst_name $px $py]
            }
        }
        if {$best eq ""} {
            error "no tree net found for the clock pin of $inst_name"
        }
        $iterm connect $best
        puts $report [format "%-24s on %s" $inst_name [$best getName]]
    }
    close $report
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A leaf of its own for an SRAM: a copy of the leaf buffer that drives the
# nearest leaf net, fed from the same parent net and set beside the SRAM's
# clock pin, so that the pin's large load and long wire do not slow the
# registers' leaf.
proc sram_leaf {leaf inst_name px py} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set parent ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    if {$parent eq ""} {
        return $leaf
    }
    set name [string map {. _ / _} $inst_name]
    set buffer [odb::dbInst_create [block] [$driver getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create [block] clknet_sram_$name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set body [[[block] findInst $inst_name] getBBox]
    if {$px > ([$body xMin] + [$body xMax]) / 2} {
        set x [expr {$px + [dbu 1.0]}]
    } else {
        set x [expr {$px - [dbu 1.0] - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    return $net
}

# Arrival at a net's first timed load
proc net_arrival_ps {net scene} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [clock_arrival_ps [sta::find_pin [iterm_name $iterm]] $scene]
            if {$arrival ne ""} {
                return $arrival
            }
        }
    }
    return ""
}

# A clock buffer of its own for a slice pin, set just below the pin and fed
# from the chosen tree net
proc pin_driver {source inst_name px py master} {
    set name [string map {. _ / _} $inst_name]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clkbuf_pin_$name]
    set net [odb::dbNet_create [block] clknet_pin_$name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $buffer setLocation [expr {$px - [[$buffer getMaster] getWidth] / 2}] [expr {$py - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    return $net
}

proc mean_leaf_arrival {leaves} {
    set sum 0.0
    set count 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set arrival [clock_arrival_ps [sta::find_pin [iterm_name $iterm]] slow]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Arrival at the first cell input on a clock port's net, which carries the
# delay of the SDC's driving cell and the port wire
proc port_load_arrival_ps {port scene} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0.0
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [clock_arrival_ps [sta::find_pin [iterm_name $iterm]] $scene]
            if {$arrival ne ""} {
                return $arrival
            }
        }
    }
    return 0.0
}

# Clock arrival at every register and macro clock pin: least, mean and
# greatest in each scene, and the spread. Insertion counts from the clock
# port, whose own arrival is that of the SDC's driving cell.
proc report_clock_latencies {file} {
    sta::worst_slack_cmd max
    set out [open $file w]
    set pins [sta::all_registers -clock_pins]
    foreach scene {slow fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set values {}
            foreach pin $pins {
                set arrival [clock_arrival_ps $pin $scene]
                if {$arrival ne "" && [lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
                    lappend values $arrival
                }
            }
            if {![llength $values]} {
                continue
            }
            set source [port_load_arrival_ps $name $scene]
            set least [tcl::mathfunc::min {*}$values]
            set most  [tcl::mathfunc::max {*}$values]
            set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-5s %-5s pins %6d  least %7.1f  mean %7.1f  greatest %7.1f  spread %6.1f  root %6.1f  insertion %7.1f ps" \
                $scene $name [llength $values] $least $mean $most [expr {$most - $least}] $source [expr {$mean - $source}]]
            record latency_${scene}_${name}_ps [format %.1f/%.1f/%.1f/root%.1f $least $mean $most $source]
        }
    }
    close $out
}

# The slice's own insertion delay at SS: the mean arrival at its registers,
# less that at its clock port, in the routed slice's final report, or FLOW_SLICE_LATENCY_PS for trials on
# views from placement.
proc slice_insertion_ps {} {
    if {[info exists ::env(FLOW_SLICE_LATENCY_PS)]} {
        return $::env(FLOW_SLICE_LATENCY_PS)
    }
    set file [open $::env(FLOW_SLICE)/reports/final_latency.rpt]
    set text [read $file]
    close $file
    if {![regexp -line {^slow\s+clk\s.*\sinsertion\s+(\S+) ps} $text -> insertion]} {
        error "no slow clk insertion in the slice's final report"
    }
    return $insertion
}

# Clock arrival at each macro clock pin, in both scenes
proc report_macro_pin_arrivals {held file} {
    sta::worst_slack_cmd max
    set out [open $file w]
    foreach entry $held {
        set name [lindex $entry 0]/clk
        set pin [sta::find_pin $name]
        puts $out [format "%-40s slow %7.1f  fast %7.1f ps" $name \
            [clock_arrival_ps $pin slow] [clock_arrival_ps $pin fast]]
    }
    close $out
}

# Mean late arrival at the registers and SRAMs of one clock in the slow
# scene, slice clock pins aside
proc mean_register_arrival {clock_name} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq "spgemm_slice"} {
            continue
        }
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0} {
            continue
        }
        set arrival [clock_arrival_ps $pin slow]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Slice clock pins are fed straight from the clock port, each by a buffer of
# its own beside the pin. The top's own tree then gets a delay chain at its
# root until its registers are clocked with the slices' registers, which sit
# behind the slice's own insertion delay.
proc feed_slice_pins {slices insertion} {
    set port_net [[[block] findBTerm clk] getNet]
    set drivers {}
    foreach slice $slices {
        set iterm [[[block] findInst $slice] findITerm clk]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {[$box yMin] - [dbu 3.0]}]
        $iterm connect [pin_driver $port_net $slice $px $py BUFx16f_ASAP7_75t_L]
        lappend drivers clkbuf_pin_[string map {. _ / _} $slice]
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set chain_net $port_net
    set px [[[[block] findBTerm clk] getBBox] xMin]
    set py [[[[block] findBTerm clk] getBBox] yMax]
    for {set step 0} {$step < 24} {incr step} {
        set slice_mean 0.0
        foreach slice $slices {
            set slice_mean [expr {$slice_mean + [clock_arrival_ps [sta::find_pin $slice/clk] slow] / [llength $slices]}]
        }
        set top_mean [mean_register_arrival clk]
        set shortfall [expr {$slice_mean + $insertion - $top_mean}]
        record balance_step_$step [format "slices %.1f top %.1f shortfall %.1f" $slice_mean $top_mean $shortfall]
        if {$shortfall < 12.0} {
            break
        }

        # One more buffer between the port and the top's tree
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_delay_$step]
        set net [odb::dbNet_create [block] clknet_delay_$step]
        $net setSigType CLOCK
        foreach iterm [$chain_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $drivers} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$px + [dbu [expr {1.0 + 0.6 * $step}]]}] [expr {$py + [dbu 3.0]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer getName]
        set chain_net $net
        estimate_parasitics -placement
    }
    record slice_pin_mean_ps [format %.1f $slice_mean]
    record top_register_mean_ps [format %.1f $top_mean]
}
