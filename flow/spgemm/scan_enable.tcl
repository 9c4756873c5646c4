# ------------------------------------------------------------------------------
# scan_enable.tcl
# The scan enable's buffer trees: one wire to the slices, a tree for the top
# ------------------------------------------------------------------------------

# The scan enable drives every scan flop of the top and the four slices'
# scan_en pins. Repair buffered it as one net along its Steiner tree, which
# over 12,600 pins across the band is a chain: in trial e1 slice 3's pin sat
# 40 buffers deep (2,466 ps from the port's input buffer, setup -185.8 ps at
# SS, where the slice view asks 3,304 ps of the shift period and the tester
# takes 40%). With the slices moved to a net of their own, run 61's global
# routes still strung the top's flops on a chain of more than 100 buffers
# and missed the last ones by 67.4 ps (runs/thirteenth_pass.rst).
#
# After global placement, the tree is taken down and built again: the
# slices' pins hang on one buffer beside the port's input buffer, so that
# their branch is one repeated wire along the slice row, and the top's pins
# on a tree of buffers, each at the centre of the pins it drives, whose
# groups come from halving the pins' box along its longer side. Repair then
# sizes and repeats what the placed wires need.

# Groups of at most `size` points from {x y item} triples, each split at the
# median of its box's longer side
proc scan_enable_groups {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [scan_enable_groups [lrange $sorted $half end] $size]]
}

proc scan_enable_center {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc scan_enable_buffer {master name input_net output_net location} {
    set buffer [odb::dbInst_create [block] $master $name]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            if {$input_net ne ""} {
                $iterm connect $input_net
            }
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc build_scan_enable_trees {} {
    set port_net [[[block] findBTerm scan_en] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "scan_en: expected the port's input buffer as the one load, found [llength $loads] loads"
    }
    set input_buffer [[lindex $loads 0] getInst]
    set root_net ""
    foreach iterm [$input_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }
    if {$root_net eq "" || $root_net eq "NULL"} {
        error "scan_en: the input buffer [$input_buffer getName] drives no net"
    }

    # Every pin that the tree reaches, through any number of buffers
    set slice_pins {}
    set sinks      {}
    set buffers    {}
    set nets       [list $root_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend slice_pins $iterm
            } elseif {[string match BUF* [$master getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set box [$inst getBBox]
                lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
    }
    if {[llength $slice_pins] != 4} {
        error "scan_en: expected four slice pins, found [llength $slice_pins]"
    }
    foreach pin $slice_pins {
        if {[[$pin getInst] getName] ni [lmap slice [macro_instances spgemm_slice u_slice*] {$slice getName}]} {
            error "scan_en: [[$pin getInst] getName] is not a slice"
        }
    }

    # Take the old tree down: its buffers and every net below the root
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }
    foreach pin $slice_pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
    }
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }

    set master   [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    set location [$input_buffer getLocation]

    # The slices' branch
    set net [odb::dbNet_create [block] scan_en_slices]
    scan_enable_buffer $master scan_en_slices_buffer $root_net $net $location
    foreach pin $slice_pins {
        $pin connect $net
    }

    # The top's tree, from its leaves up. Each leaf buffer drives at most 32
    # pins and each buffer above it at most four buffers.
    set count  0
    set levels 0
    set points $sinks
    set size   32
    while {[llength $points] > 4} {
        set next {}
        foreach group [scan_enable_groups $points $size] {
            set net    [odb::dbNet_create [block] scan_en_tree_$count]
            set center [scan_enable_center $group]
            foreach point $group {
                [lindex $point 2] connect $net
            }
            set buffer [scan_enable_buffer $master scan_en_tree_buffer_$count "" $net $center]
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [list {*}$center $iterm]
                }
            }
            incr count
        }
        set points $next
        set size   4
        incr levels
    }
    foreach point $points {
        [lindex $point 2] connect $root_net
    }
    return [list [llength $slice_pins] [llength $sinks] [llength $buffers] $count $levels]
}
