# ------------------------------------------------------------------------------
# check_chains.tcl
# Trace of the stitched scan chains
# ------------------------------------------------------------------------------

# Clock of every register and latch, by instance name. Clocks reach the
# registers through gates and the tree, so they are taken from timing.
proc register_clocks {} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach cell [all_registers -clock $clock -cells] {
            dict lappend clocks [[sta::sta_to_db_inst $cell] getName] $name
        }
    }
    return $clocks
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver of a net, behind any buffers and inverters placed on it
proc net_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $driver
        }
        set net [[signal_input [$driver getInst]] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# A first synchronizer stage goes by its name, or takes its data straight
# from a register of another clock.
proc synchronizer_stage {inst clocks} {
    set name [$inst getName]
    if {[string match *sync* $name]} {
        return 1
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set source [net_source [$data getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    set source_name [[$source getInst] getName]
    if {![dict exists $clocks $source_name] || ![dict exists $clocks $name]} {
        return 0
    }
    return [expr {[dict get $clocks $source_name] ne [dict get $clocks $name]}]
}

# Scan loads reached from a net through buffers and inverters: a scan flop's
# SI, a lockup latch's D or a scan output port. Each is {kind object inversions}.
proc scan_loads {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend loads [list latch $inst $inversions]
        } elseif {[is_repeater $inst]} {
            set output [[signal_output $inst] getNet]
            if {$output ne "NULL"} {
                set step [string match *INV* $master]
                lappend loads {*}[scan_loads $output [expr {$inversions + $step}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm $inversions]
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Follows chains first to first + count - 1 from scan_in to scan_out and
# errors on any fault: a broken or forked link, a clock change without a
# lockup latch of the launching clock, a flop outside every chain or in two,
# an end on a synchronizer stage, or lengths more than 10% apart. Returns one
# {length latches crossings inversions first last} a chain.
proc check_scan_chains {first count} {
    set clocks  [register_clocks]
    set visited [dict create]
    set faults  {}
    set results {}

    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set net        [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        set length     0
        set latches    0
        set crossings  0
        set inversions 0
        set previous   ""
        set clock      ""
        set first_flop ""
        set last_flop  ""
        while {1} {
            set after [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]
            if {$net eq "NULL"} {
                lappend faults "chain $chain: no net after $after"
                break
            }
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain: [llength $loads] scan loads after $after"
                break
            }
            lassign [lindex $loads 0] kind object step
            incr inversions $step

            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain: reaches [$object getName]"
                }
                break
            }

            set name [$object getName]
            if {[dict exists $visited $name]} {
                lappend faults "chain $chain: reaches $name again, first seen in chain [dict get $visited $name]"
                break
            }
            dict set visited $name $chain
            set own_clock [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "none"}]
            if {[llength $own_clock] != 1 || $own_clock eq "none"} {
                lappend faults "chain $chain: $name has clocks '$own_clock'"
            }

            if {$kind eq "latch"} {
                if {$clock ne "" && $own_clock ne $clock} {
                    lappend faults "chain $chain: lockup $name on $own_clock after a $clock flop"
                }
                incr latches
                set previous $object
                set net [[$object findITerm Q] getNet]
                continue
            }

            if {$clock ne "" && $own_clock ne $clock} {
                incr crossings
                if {![string match DLL* [[$previous getMaster] getName]]} {
                    lappend faults "chain $chain: $clock to $own_clock at $name without a lockup latch"
                }
            }
            set clock $own_clock
            incr length
            incr inversions
            if {$first_flop eq ""} {
                set first_flop $name
            }
            set last_flop $name
            set previous  $object
            set net [[$object findITerm QN] getNet]
        }

        if {$last_flop ne "" && [synchronizer_stage [[block] findInst $last_flop] $clocks]} {
            lappend faults "chain $chain: ends on synchronizer stage $last_flop"
        }
        lappend results [list $length $latches $crossings $inversions $first_flop $last_flop]
    }

    # Coverage
    set missing 0
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
            if {$missing < 5} {
                lappend faults "[$inst getName] is in no chain"
            }
            incr missing
        }
    }
    if {$missing > 5} {
        lappend faults "[expr {$missing - 5}] more scan flops are in no chain"
    }

    # Balance
    set lengths [lmap result $results {lindex $result 0}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.1 * $shortest} {
        lappend faults "chains of $shortest to $longest flops are more than 10% apart"
    }

    foreach fault $faults {
        puts "scan chain fault: $fault"
    }
    if {$faults ne ""} {
        error "[llength $faults] scan chain faults"
    }
    return $results
}
