# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed slice against its floorplan and scan targets
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=DATABASE openroad -exit scripts/check_floorplan.tcl
set database $::env(CHECK_DB)
set ::env(FLOW_LEVEL)   spgemm_slice
set ::env(FLOW_REPORTS) [file dirname $database]
source flow/common.tcl
read_db $database

set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc pass {message} {
    puts "pass: $message"
}

proc on_track {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

set die  [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [microns [$die dx]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, against the specification's 54% for
# the final database.
set limit 0.54
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization > $limit} {
    fail [format "utilization %.3f over %.2f" $utilization $limit]
} else {
    pass [format "utilization %.3f" $utilization]
}

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Set A is mirrored against the west core edge, set B upright against the
# east edge, and each column of four hangs from the core top down, its SRAMs
# one gap apart (the floorplan's sram_gap, 0.960 um).
set keepout [dbu 2.0]
set sram_gap [dbu 0.960]
foreach {pattern orientation edge} {*u_ram_a* MY west *u_ram_b* R0 east} {
    set column [macro_instances fakeram_256x64 $pattern]
    if {[llength $column] != 4} {
        fail "[llength $column] SRAMs match $pattern, not 4"
        continue
    }
    set before [llength $failures]
    set top [$core yMax]
    foreach sram [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $column] {
        set box  [$sram getBBox]
        set name [$sram getName]
        if {[$sram getOrient] ne $orientation} {
            fail "$name is [$sram getOrient], not $orientation"
        }
        if {$edge eq "west" && [$box xMin] != [$core xMin]} {
            fail "$name is not flush with the west core edge"
        }
        if {$edge eq "east" && [$box xMax] != [$core xMax]} {
            fail "$name is not flush with the east core edge"
        }
        if {[$box yMax] != $top} {
            fail "$name does not stand one gap below the SRAM above it, or flush with the core top"
        }
        set top [expr {[$box yMin] - $sram_gap}]
    }
    if {[llength $failures] == $before} {
        pass "SRAM column $pattern"
    }
}

# No standard cell stands within the keep-out around an SRAM.
set srams [macro_instances fakeram_256x64 *]
set crowded {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set halo [$sram getBBox]
        if {[$box xMin] < [$halo xMax] + $keepout && [$halo xMin] - $keepout < [$box xMax] &&
            [$box yMin] < [$halo yMax] + $keepout && [$halo yMin] - $keepout < [$box yMax] &&
            ![string match TAPCELL* [[$inst getMaster] getName]]} {
            lappend crowded [$inst getName]
            break
        }
    }
}
if {$crowded ne ""} {
    fail "[llength $crowded] cells inside the SRAM keep-out, such as [lindex $crowded 0]"
} else {
    pass "SRAM keep-out of 2 um"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Signal pins on M5 on the south edge, clk in the middle, and every pin and its
# mirror image on an M5 track. Supply pins are M6 straps.
set misplaced {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M6" || [$shape getDX] < [$shape getDY]} {
                    lappend misplaced "$name ($layer)"
                }
                continue
            }
            if {$layer ne "M5" || [$shape yMin] != [$die yMin]} {
                lappend misplaced "$name ($layer)"
            } elseif {![on_track $x 0.012 0.048] || ![on_track [expr {$die_width - $x}] 0.012 0.048]} {
                lappend misplaced "$name (off track)"
            } elseif {$name eq "clk" && abs($x - $die_width / 2.0) > 1e-6} {
                lappend misplaced "clk (not in the middle)"
            }
        }
    }
}
if {$misplaced ne ""} {
    fail "pins off the plan: [lrange $misplaced 0 9]"
} else {
    pass "pin sides, layers and mirror tracks"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flop outside the synchronizers is a scan flop, and each chain runs from
# scan_in to scan_out, with the four chains balanced within 10%.
set scan_flops 0
set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![string match *sync* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {$scan_flops == 0 || $plain ne ""} {
    fail "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers"
} else {
    pass "$scan_flops scan flops"
}

# Repair may put buffers on a link, so a link is followed through them.
proc next_link {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [next_link [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return ""
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$length <= $scan_flops} {
        lassign [next_link $net] kind object
        if {$kind ne "flop"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$length == 0 || $end ne "scan_out\[$chain\]"} {
        fail "chain $chain is not stitched from scan_in to scan_out ($length flops, ends at '$end')"
    }
    lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest || [tcl::mathop::+ {*}$lengths] != $scan_flops} {
    fail "chains of $lengths flops for $scan_flops scan flops"
} else {
    pass "chains of $lengths flops"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The flow routes the slice on M6 at most, and no wire of the grid goes higher.
set highest [lindex [setting signal_layers] end]
set clock_highest [lindex [setting clock_layers] end]
if {$highest ne "M6" || $clock_highest ne "M6"} {
    fail "flow routes signals to $highest and clocks to $clock_highest, not M6"
}
set high_wires 0
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > 6} {
                incr high_wires
            }
        }
    }
}
if {$high_wires} {
    fail "$high_wires supply shapes above M6"
} else {
    pass "routing layers up to M6"
}

# ------------------------------------------------------------------------------

if {$failures ne ""} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: passed"
