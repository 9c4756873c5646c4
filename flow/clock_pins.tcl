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
proc hold_macro_clock_pins {pattern} {
    set held {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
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

# At the top, the slices' clock pins are also taken off the net while the
# tree is built. On it, the tree builder reached them through the gates'
# macro tree (about 300 ps at SS) and padded every band branch to the
# models' clock tree path, which put the band's flops at 694 ps (run 47).
proc hold_slice_clock_pins {} {
    set held {}
    foreach inst [macro_instances spgemm_slice u_slice*] {
        [$inst findITerm clk] disconnect
        lappend held [$inst getName]
    }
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
            if {[string match clkbuf_sram_* [$inst getName]]} {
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

# A register's clock pin
proc is_flop_clock_pin {iterm} {
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                  && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}]
}

# Whether a net drives register clock pins
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[is_flop_clock_pin $iterm]} {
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

# Each held SRAM clock pin goes onto the register tree of its former net, on
# a leaf of its own fed like the nearest leaf, so that the SRAM is clocked with
# the registers around it.
proc hang_macro_clock_pins {held} {
    set report [open $::reports/clock_pins.txt w]
    foreach entry $held {
        lassign $entry inst_name net_name
        set inst [[block] findInst $inst_name]
        set iterm [$inst findITerm clk]
        set root [[block] findNet $net_name]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_cost ""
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
        if {$best eq ""} {
            error "no tree net found for the clock pin of $inst_name"
        }
        set leaf [sram_leaf $best $inst_name]
        $iterm connect $leaf
        puts $report [format "%-40s on %s" $inst_name [$leaf getName]]
    }
    close $report
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A leaf of its own for an SRAM: a copy of the leaf buffer that drives the
# nearest leaf net, fed from the same parent net and set beside that leaf
# buffer, so that the pin's load does not slow the registers' leaf and the
# parent net reaches no farther than before. Set beside the SRAM's clock pin
# (run 51), the copy stretched its parent net by up to 126 um: the slice's
# SRAMs were clocked up to 81 ps after the registers' median, the top's
# staging SRAMs 96 ps, and the slice registers on that parent net missed
# the port skew limit.
proc sram_leaf {leaf inst_name} {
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
    lassign [$driver getLocation] dx dy
    $buffer setLocation [expr {$dx + [[$driver getMaster] getWidth]}] $dy
    $buffer setPlacementStatus PLACED
    return $net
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

# The held SRAM pins, with the slice instances' clock pins after them
proc hold_list_with_slices {held} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq "spgemm_slice"} {
            lappend held [list [$inst getName] clk]
        }
    }
    return $held
}

# Mean late arrival in the slow scene at the registers and SRAMs of one clock
proc register_mean_arrival {clock_name} {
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

# A chain of buffers at the root of a clock's tree, between its port and the
# tree, with a given number of stages
proc extend_clock_root {port stages} {
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set index [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] clkbuf_root_${port}_*]]
        set buffer [odb::dbInst_create [block] $master clkbuf_root_${port}_$index]
        set next [odb::dbNet_create [block] clknet_root_${port}_$index]
        $next setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $next
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMin] + [dbu [expr {1.0 * $index}]]}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
}

# In shift mode the tester drives both clocks in phase, so the fabric clock's
# tree is delayed at its root until its registers are clocked with the core
# clock's. The first stage also unloads the port, so the step is measured on
# the second, and the rest are added at once and trimmed by one if needed.
proc balance_clock_root {port reference} {
    estimate_parasitics -placement
    set target [register_mean_arrival $reference]
    set before [register_mean_arrival $port]
    record balance_${port}_before [format "%.1f against %.1f" $before $target]
    if {$target - $before < 20.0} {
        return
    }
    extend_clock_root $port 1
    estimate_parasitics -placement
    set one [register_mean_arrival $port]
    extend_clock_root $port 1
    estimate_parasitics -placement
    set two [register_mean_arrival $port]
    set step [expr {max($two - $one, 5.0)}]
    set stages [expr {int(($target - $two) / $step + 0.5)}]
    if {$stages > 0} {
        extend_clock_root $port $stages
        estimate_parasitics -placement
    }
    record balance_${port}_after [format "%.1f against %.1f with %d stages of %.1f ps" \
        [register_mean_arrival $port] $target [expr {$stages + 2}] $step]
}

# ------------------------------------------------------------------------------
# Gated branches and slices
# ------------------------------------------------------------------------------

# Flop clock pins on one net
proc net_flop_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[is_flop_clock_pin $iterm]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Clock gates on one net, by their clock input
proc net_clock_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

# Mean late arrival in the slow scene over a list of clock pins (iterms)
proc mean_arrival_ps {iterms} {
    sta::worst_slack_cmd max
    return [lindex [arrival_stats $iterms slow] 0]
}

# The free flops of a clock port (those on its tree ahead of any clock gate)
# and the gates on that tree
proc free_flops_and_gates {port} {
    set net [[[block] findBTerm $port] getNet]
    set flops {}
    set gates {}
    foreach entry [tree_nets $net] {
        set tree_net [lindex $entry 0]
        lappend flops {*}[net_flop_clock_pins $tree_net]
        lappend gates {*}[net_clock_gates $tree_net]
    }
    return [list $flops $gates]
}

# Flop clock pins on the tree below a clock gate
proc gate_flops {gate} {
    set flops {}
    set out [$gate findITerm GCLK]
    if {[$out getNet] eq "NULL"} {
        return {}
    }
    foreach entry [tree_nets [$out getNet]] {
        lappend flops {*}[net_flop_clock_pins [lindex $entry 0]]
    }
    return $flops
}

# A chain of buffers ahead of one clock input pin (an iterm), set beside it
proc delay_clock_pin {iterm stages tag} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set box [$iterm getBBox]
    set name [string map {\\ "" . _ / _ [ _ ] _} [$inst getName]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set index $::clock_delay_index
        incr ::clock_delay_index
        set buffer [odb::dbInst_create [block] $master clkdelay_${tag}_${index}_$name]
        set next [odb::dbNet_create [block] clknet_delay_${tag}_${index}_$name]
        $next setSigType CLOCK
        $iterm disconnect
        $iterm connect $next
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [$box xMin] [expr {max([$box yMin] - [dbu [expr {0.27 * ($stage + 1)}]], 0)}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
}
set ::clock_delay_index 0

# Parasitics that the branch balancing measures on: placement estimates at
# the tree stage, and global routes at the global routing stage, which calls
# it inside the router's incremental mode so that each new delay buffer is
# placed and routed before it is measured.
set ::clock_estimate placement
proc estimate_clock_parasitics {} {
    if {$::clock_estimate eq "placement"} {
        estimate_parasitics -placement
        return
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Number of stages for each gap, from a first pass of a step's guess and a
# second one from the step measured in it
proc stages_for {gap step} {
    return [expr {$gap > $step / 2.0 ? int($gap / $step + 0.5) : 0}]
}

# A step measured over a first pass, held to 15 to 45 ps. A BUFx4 stage takes
# about 28 ps at SS, but the first stages also unload the parent net: one
# repeater gate's first two moved its registers by about 20 ps together, and
# the eight more that this step called for clocked them 198 ps late (run 42).
proc measured_step {moved stages} {
    return [expr {min(max($moved / $stages, 15.0), 45.0)}]
}

# The tree builder balances a clock gate's branch only coarsely against the
# free flops: after the top's tree of run 31 a gated flop was clocked at
# 308 ps and a free one at 461 ps at FF. Each gate whose flops are early on
# average gets buffers ahead of its clock input until their mean arrival
# meets the free flops' at SS: a first pass at a guessed step short of the
# gap, then the rest at the step measured.
proc balance_clock_gates {port} {
    estimate_clock_parasitics
    lassign [free_flops_and_gates $port] free gates
    if {![llength $gates] || ![llength $free]} {
        return
    }
    set target [mean_arrival_ps $free]
    set guess 30.0
    set first {}
    set before {}
    foreach gate $gates {
        set flops [gate_flops $gate]
        set mean [mean_arrival_ps $flops]
        if {$mean eq ""} {
            continue
        }
        lappend before [expr {$target - $mean}]
        set stages [expr {max([stages_for [expr {$target - $mean}] $guess] - 1, 0)}]
        lappend first [list $gate $flops $mean $stages]
        delay_clock_pin [$gate findITerm CLK] $stages gate
    }
    estimate_clock_parasitics
    set target [mean_arrival_ps $free]
    set after {}
    foreach entry $first {
        lassign $entry gate flops mean stages
        set now [mean_arrival_ps $flops]
        set step [expr {$stages ? [measured_step [expr {$now - $mean}] $stages] : $guess}]
        delay_clock_pin [$gate findITerm CLK] [stages_for [expr {$target - $now}] $step] gate
    }
    estimate_clock_parasitics
    set target [mean_arrival_ps $free]
    foreach entry $first {
        lappend after [expr {$target - [mean_arrival_ps [lindex $entry 1]]}]
    }
    record balance_gates_${port} [format "%d gates, early by %.1f to %.1f ps before, %.1f to %.1f after, free flops at %.1f" \
        [llength $first] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
}

# An SRAM's leaf buffer fed from a net further up the tree and set beside
# the buffer that it passes, which that net already reaches. Left at their
# places, seven SRAM leaves raised onto one level-3 net of the slice loaded
# it with stubs across the die, and its registers read 63 ps after the mean
# on global routes; set beside the passed buffers, 37 ps (trials on run 51's
# slice placement).
proc move_sram_leaf {buffer net beside} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [$beside getLocation] x y
    $buffer setLocation [expr {$x + [[$beside getMaster] getWidth]}] $y
}

# The SRAMs' clock pins lie at the core's edge, 20 to 40 um beyond the
# nearest leaf buffer, and their leaves still take them 6 to 78 ps after the
# free flops at the slice's tree stage (run 51's placement). Each SRAM
# clocked more than the limit after the free flops has its leaf fed from the
# tree net one level up, as long as that brings it nearer to them. On global
# routes the slice's SRAMs then read -9.5 to +34.9 ps from the registers'
# mean, against +2.7 to +59.9 ps in run 52, and the top's staging SRAMs
# -29.2 to +32.0 ps (trials on run 51's placements; run 51's routed top had
# them 96 ps after the registers' median).
proc balance_sram_pins {port held {limit 10.0}} {
    estimate_parasitics -placement
    set target [mean_arrival_ps [lindex [free_flops_and_gates $port] 0]]
    set moved {}
    foreach entry $held {
        set inst_name [lindex $entry 0]
        set pin [[[block] findInst $inst_name] findITerm clk]
        set buffer [[block] findInst clkbuf_sram_[string map {. _ / _} $inst_name]]
        if {$buffer eq "NULL"} {
            continue
        }
        set input [$buffer findITerm A]
        set before [mean_arrival_ps [list $pin]]
        set now $before
        set levels 0
        while {$now - $target > $limit} {
            set net [$input getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
                break
            }
            set up [[$driver findITerm A] getNet]
            if {$up eq "NULL"} {
                break
            }
            set location [$buffer getLocation]
            move_sram_leaf $buffer $up $driver
            estimate_parasitics -placement
            set after [mean_arrival_ps [list $pin]]
            if {abs($after - $target) >= abs($now - $target)} {
                $input disconnect
                $input connect $net
                $buffer setLocation {*}$location
                estimate_parasitics -placement
                break
            }
            set now $after
            incr levels
        }
        lappend moved [format "%s %+.1f to %+.1f ps (%d up)" $inst_name [expr {$before - $target}] [expr {$now - $target}] $levels]
    }
    record balance_srams_$port "free flops at [format %.1f $target]; [join $moved {; }]"
}

# Mean clock arrival at SS at the slice's registers behind its clock pin,
# in ps, which the views stage writes beside the slow model (the model gives
# only the shortest and longest clock tree path)
proc slice_model_insertion_ps {} {
    set name $::env(FLOW_SLICE)/spgemm_slice_insertion_ss.txt
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {^mean_register_insertion_ps ([0-9.]+) pins ([0-9]+)} $text -> value pins] || $pins == 0} {
        error "no register insertion in $name"
    }
    return $value
}

# The spine's chains differ in length, so the slices nearer the port are
# early. Each slice pin gets buffers ahead of it until the pin's arrival plus
# the mean register insertion behind the pin meets the top's free flops.
proc balance_slice_pins {port} {
    estimate_clock_parasitics
    set insertion [slice_model_insertion_ps]
    set free [lindex [free_flops_and_gates $port] 0]
    set target [mean_arrival_ps $free]
    set guess 30.0
    set first {}
    set before {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "spgemm_slice"} {
            continue
        }
        set iterm [$inst findITerm clk]
        set mean [expr {[mean_arrival_ps [list $iterm]] + $insertion}]
        lappend before [expr {$target - $mean}]
        set stages [expr {max([stages_for [expr {$target - $mean}] $guess] - 1, 0)}]
        lappend first [list $iterm $mean $stages]
        delay_clock_pin $iterm $stages slice
    }
    estimate_clock_parasitics
    set target [mean_arrival_ps $free]
    foreach entry $first {
        lassign $entry iterm mean stages
        set now [expr {[mean_arrival_ps [list $iterm]] + $insertion}]
        set step [expr {$stages ? [measured_step [expr {$now - $mean}] $stages] : $guess}]
        delay_clock_pin $iterm [stages_for [expr {$target - $now}] $step] slice
    }
    estimate_clock_parasitics
    set target [mean_arrival_ps $free]
    set after {}
    foreach entry $first {
        lappend after [expr {$target - [mean_arrival_ps [list [lindex $entry 0]]] - $insertion}]
    }
    record balance_slices [format "slice register insertion %.1f ps, early by %.1f to %.1f ps before, %.1f to %.1f after, free flops at %.1f" \
        $insertion [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
}

# ------------------------------------------------------------------------------
# Slice spine and band root
# ------------------------------------------------------------------------------

# One clock buffer fed from a net, with a new net on its output
proc chain_buffer {name master net x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clkbuf_$name]
    set out [odb::dbNet_create [block] clknet_$name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $out
}

# Each held slice pin gets a chain of its own from a head buffer at the clock
# port, a BUFx12f every 65 um or less on the line to the pin. The pins lie
# 123 to 247 um from the port.
proc build_slice_clock_spine {port held {spacing 65.0}} {
    set bterm [[block] findBTerm $port]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {[$box yMax] + [dbu 1.0]}]
    set head [chain_buffer spine_head BUFx16f_ASAP7_75t_L [$bterm getNet] $px $py]
    set lengths {}
    foreach name $held {
        set iterm [[[block] findInst $name] findITerm clk]
        set pin [$iterm getBBox]
        set sx [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set sy [expr {[$pin yMin] - [dbu 1.5]}]
        set length [microns [expr {abs($sx - $px) + abs($sy - $py)}]]
        set stages [expr {max(1, int(ceil($length / $spacing)))}]
        set net $head
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            set net [chain_buffer spine_${name}_$stage BUFx12f_ASAP7_75t_L $net \
                [expr {$px + $fraction * ($sx - $px)}] [expr {$py + $fraction * ($sy - $py)}]]
        }
        $iterm connect $net
        lappend lengths [format "%s %.0f um %d stages" $name $length $stages]
    }
    record slice_clock_spine [join $lengths ", "]
}

# The tree builder clusters a leaf's flops within its diameter, but some
# nets of the tree came out with their loads far apart or far from their
# driver. In run 49, clkbuf_leaf_95_clk_regs drove six flops at x 140 to 148
# um and two at 209 to 210 um (115.9 ps of clock slew at TT against 60). In
# run 51's slice, clkbuf_6_47__f_clk_regs stood 27 to 72 um below its 16
# loads, its net spanned 132 um and its far leaves were clocked about 90 ps
# after the mean (port skew 63.0 ps at SS).
# A leaf whose flops span more than leaf_limit along their longer axis, with
# a gap of at least min_gap there, is split at its widest gap: the smaller
# group gets a buffer of the leaf's master on the leaf's input net, at the
# group's centroid. A buffer driving tree buffers that stands farther than
# center_limit from their centroid moves there. Leaf buffers are centred on
# their flops afterwards and the branches balanced after that.
proc split_wide_leaves {{leaf_limit 40.0} {min_gap 30.0} {center_limit 1e9}} {
    set split {}
    set centred {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        set buffers 0
        set other 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
                lassign [$inst getLocation] x y
                lappend loads [list $iterm $x $y]
            } elseif {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
                lassign [$inst getLocation] x y
                lappend loads [list $iterm $x $y]
                incr buffers
            } elseif {![string match clkload* [$inst getName]]} {
                incr other
            }
        }
        if {$driver eq "" || $other || [llength $loads] < 2 || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            continue
        }

        # Nets of tree buffers
        if {$buffers} {
            if {[center_driver $driver $loads $center_limit]} {
                lappend centred [$driver getName]
            }
            continue
        }

        # Leaves
        set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
        set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
        set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set index [expr {$width >= $height ? 1 : 2}]
        if {[microns [expr {max($width, $height)}]] <= $leaf_limit} {
            continue
        }
        set sorted [lsort -integer -index $index $loads]
        set gap 0
        set cut 0
        for {set k 1} {$k < [llength $sorted]} {incr k} {
            set step [expr {[lindex $sorted $k $index] - [lindex $sorted [expr {$k - 1}] $index]}]
            if {$step > $gap} {
                set gap $step
                set cut $k
            }
        }
        if {[microns $gap] < $min_gap} {
            continue
        }
        # The smaller group moves to the new buffer
        set near [lrange $sorted 0 [expr {$cut - 1}]]
        set far  [lrange $sorted $cut end]
        if {[llength $far] > [llength $near]} {
            set far $near
        }
        set name [$driver getName]_split
        set buffer [odb::dbInst_create [block] [$driver getMaster] $name]
        set out [odb::dbNet_create [block] [$net getName]_split]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $out
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $out
        }
        $buffer setLocation {*}[load_centroid $far]
        $buffer setPlacementStatus PLACED
        lappend split [format "%s %d of %d flops, gap %.1f um" [$driver getName] [llength $far] [llength $loads] [microns $gap]]
    }
    record leaf_buffers_split "[llength $split]: [join $split {; }]"
    if {[llength $centred]} {
        record tree_buffers_centred "[llength $centred]: [join $centred {, }]"
    }
}

# Centroid of loads given as {iterm x y}, in database units
proc load_centroid {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    return [list [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]]
}

# Moves a tree buffer to the centroid of its loads when it stands farther
# than the limit, in um, from it
proc center_driver {driver loads limit} {
    lassign [load_centroid $loads] cx cy
    lassign [$driver getLocation] dx dy
    if {[microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] <= $limit} {
        return 0
    }
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    return 1
}

# The tree builder set some leaves of the repeaters' gated trees 35 to 95 um
# from their flops, whose wires then broke the clock slew limit (run 47:
# 141 ps at TT). Each leaf buffer farther than the limit from the centroid
# of its flops moves there with its dummy loads.
proc center_leaf_buffers {{limit 10.0}} {
    set moved 0
    set farthest 0.0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set flops {}
        set dummies {}
        set other 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                lappend flops $inst
            } elseif {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other || [llength $flops] < 2 || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {round($sx / [llength $flops])}]
        set cy [expr {round($sy / [llength $flops])}]
        lassign [$driver getLocation] dx dy
        set distance [microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
        if {$distance <= $limit} {
            continue
        }
        set farthest [expr {max($farthest, $distance)}]
        foreach inst [concat [list $driver] $dummies] {
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
    record leaf_buffers_centered [format "%d, farthest %.1f um" $moved $farthest]
}

# A chain of buffers between a net and some of its loads (iterms), set
# beside the first load
proc delay_clock_loads {iterms stages tag} {
    if {!$stages || ![llength $iterms]} {
        return
    }
    set net [[lindex $iterms 0] getNet]
    set box [[lindex $iterms 0] getBBox]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set index $::clock_delay_index
        incr ::clock_delay_index
        set buffer [odb::dbInst_create [block] $master clkdelay_${tag}_$index]
        set next [odb::dbNet_create [block] clknet_delay_${tag}_$index]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [expr {[$box xMin] + [dbu [expr {1.0 * $stage}]]}] [expr {[$box yMax] + [dbu 0.54]}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Mean SS arrival at the slices' registers: pin arrival plus the model's
# mean register insertion
proc slice_register_mean_ps {} {
    set insertion [slice_model_insertion_ps]
    set slices [macro_instances spgemm_slice u_slice*]
    set sum 0.0
    foreach inst $slices {
        set sum [expr {$sum + [mean_arrival_ps [list [$inst findITerm clk]]] + $insertion}]
    }
    return [expr {$sum / [llength $slices]}]
}

# The band's whole tree is delayed at its root, behind the spine's head,
# until its free flops meet the slices' registers. The delay is common to
# every band flop: per-gate chains of 200 ps had doubled the hold buffers,
# since the derates count each chain against its neighbours' (trial on run
# 47's placement).
proc balance_band_to_slices {port} {
    estimate_parasitics -placement
    set root [[[block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_spine_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set free [lindex [free_flops_and_gates $port] 0]
    set target [slice_register_mean_ps]
    set before [mean_arrival_ps $free]
    set guess 30.0
    set stages [expr {max([stages_for [expr {$target - $before}] $guess] - 1, 0)}]
    delay_clock_loads $loads $stages band
    estimate_parasitics -placement
    set now [mean_arrival_ps $free]
    set step [expr {$stages ? [measured_step [expr {$now - $before}] $stages] : $guess}]
    delay_clock_loads $loads [stages_for [expr {$target - $now}] $step] band
    estimate_parasitics -placement
    record balance_band_${port} [format "free flops %.1f before, %.1f after, slices' registers at %.1f" \
        $before [mean_arrival_ps $free] $target]
}

# ------------------------------------------------------------------------------
# Branch report
# ------------------------------------------------------------------------------

# Mean, least, greatest and count over clock pins (iterms) in one scene
proc arrival_stats {iterms scene} {
    set values {}
    foreach iterm $iterms {
        set arrival [clock_arrival_ps [sta::find_pin [iterm_name $iterm]] $scene]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Each branch of a clock against its free flops' mean, at both corners: the
# free flops, each gate's flops, each slice's registers (pin plus the model's
# mean insertion, scaled at FF by the free flops' ratio) and the memory read
# port registers
proc report_branch_latencies {port file} {
    sta::worst_slack_cmd max
    lassign [free_flops_and_gates $port] free gates
    set branches [list [list free $free 0]]
    foreach gate $gates {
        lappend branches [list gate:[$gate getName] [gate_flops $gate] 0]
    }
    set slices [llength [macro_instances spgemm_slice u_slice*]]
    foreach inst [macro_instances spgemm_slice u_slice*] {
        lappend branches [list slice:[$inst getName] [list [$inst findITerm clk]] 1]
    }
    set ports {}
    foreach iterm $free {
        if {[string match {u_ports.rd_*} [[$iterm getInst] getName]]} {
            lappend ports $iterm
        }
    }
    lappend branches [list port_registers $ports 0]
    set insertion [expr {$slices ? [slice_model_insertion_ps] : 0.0}]
    set out [open $file w]
    puts $out [format "%-64s %5s %8s %8s %7s %8s %8s %7s" branch pins ss_mean ss_off ss_span ff_mean ff_off ff_span]
    set reference {}
    set worst {slow 0.0 fast 0.0}
    foreach branch $branches {
        lassign $branch name pins is_slice
        set row [format "%-64s" $name]
        foreach scene {slow fast} {
            set stats [arrival_stats $pins $scene]
            if {![llength $stats]} {
                error "no clock arrival on branch $name"
            }
            lassign $stats mean least most count
            if {$is_slice} {
                set scale [expr {$scene eq "slow" ? 1.0 : [dict get $reference fast] / [dict get $reference slow]}]
                set mean [expr {$mean + $insertion * $scale}]
            }
            if {$name eq "free"} {
                dict set reference $scene $mean
            }
            set offset [expr {$mean - [dict get $reference $scene]}]
            if {$name ne "free" && abs($offset) > abs([dict get $worst $scene])} {
                dict set worst $scene $offset
            }
            append row [format " %5d %8.1f %+8.1f %7.1f" $count $mean $offset [expr {$most - $least}]]
        }
        puts $out $row
    }
    close $out
    record branch_offsets_${port} [format "worst %+.1f ps at SS, %+.1f ps at FF" [dict get $worst slow] [dict get $worst fast]]
}
