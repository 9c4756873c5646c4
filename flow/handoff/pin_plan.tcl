# ------------------------------------------------------------------------------
# pin_plan.tcl
# Slice pins against the top's routes, per instance
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FLOW_IN)

set tech [ord::get_db_tech]
set slices [macro_instances spgemm_slice u_slice*]
if {[llength $slices] != 4} {
    error "expected four slice instances, found [llength $slices]"
}

array set groups {
    bcast_in   {bcast_valid bcast_last bcast_tile* bcast_row* bcast_a_value* bcast_b_valid* bcast_b_col* bcast_b_value*}
    bcast_out  {bcast_credit bcast_release}
    cout_out   {cout_valid* cout_key* cout_value* cout_tile* cout_done}
    cout_ready {cout_ready}
    rst_n      {rst_n}
    scan       {scan_in* scan_out* scan_en test_mode}
    clock      {clk}
}
set group_order {bcast_in bcast_out cout_out cout_ready rst_n scan clock}

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

# A master box in the top's coordinates. Slices stand R0 or MY only.
proc placed_box {inst box} {
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    switch [$inst getOrient] {
        R0 {
            return [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                         [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
        MY {
            return [list [expr {$origin_x + $width - [$box xMax]}] [expr {$origin_y + [$box yMin]}] \
                         [expr {$origin_x + $width - [$box xMin]}] [expr {$origin_y + [$box yMax]}]]
        }
    }
    error "[$inst getName] stands [$inst getOrient], expected R0 or MY"
}

proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

# Route segments of a net's wire as {layer x0 y0 x1 y1}, centerlines only
proc route_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                lappend segments [list $layer {*}$last {*}[lrange $point 0 1]]
            } else {
                lappend segments [list $layer {*}[lrange $point 0 1] {*}[lrange $point 0 1]]
            }
            set last [lrange $point 0 1]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $segments
}

# Distance from a pin box to the nearest route of its net or, for a net
# without routes, to the nearest other pin on it
proc route_offset {pin_box net self} {
    set best ""
    foreach segment [route_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        set distance [box_distance $pin_box $box]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    if {$best ne ""} {
        return [list route $best]
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $self} {
            continue
        }
        set box [$iterm getBBox]
        set distance [box_distance $pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return [list pin $best]
}

# The top's side of a slice pin: the registers that drive an input, or that
# an output reaches, through at most four cells of logic or repair, named by
# their hierarchy without the bit. The clock pin gets its tree leaf instead.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc top_side {iterm} {
    set input [$iterm isInputSignal]
    if {[[$iterm getMTerm] getName] eq "clk"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                return [list "tree leaf [[[$other getInst] getMaster] getName]"]
            }
        }
    }
    set found {}
    set queue [list [list $iterm 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry from depth
        set net [$from getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found port:[$bterm getName]
        }
        foreach other [$net getITerms] {
            if {$other eq $from || $input != [$other isOutputSignal]} {
                continue
            }
            set inst [$other getInst]
            if {![is_register $inst]} {
                if {$depth < 4} {
                    foreach next [$inst getITerms] {
                        if {[$next isInputSignal] == $input && [$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL"} {
                            lappend queue [list $next [expr {$depth + 1}]]
                        }
                    }
                }
                continue
            }
            set name [string map {\\ ""} [$inst getName]]
            if {[[$inst getMaster] getName] ne "spgemm_slice"} {
                regsub {(\.[^.]*|\[[0-9]+\][^.]*)$} $name "" name
            }
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

proc edge_of {inst box} {
    lassign $box x0 y0 x1 y1
    set bbox [$inst getBBox]
    if {$y0 == [$bbox yMin]} { return south }
    if {$y1 == [$bbox yMax]} { return north }
    if {$x0 == [$bbox xMin]} { return west }
    if {$x1 == [$bbox xMax]} { return east }
    return inside
}

proc on_track {layer x} {
    set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    expr {($x - $origin) % $step == 0 && ($x - $origin) / $step < $count}
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

puts [format "%-9s %-3s %-10s %5s %-6s %-5s %-17s %-7s %-8s %-9s %s" \
    instance ori group pins edge layer "span um" "pitch" on_track "offset um" "top side"]

set failures 0
foreach inst $slices {
    set master [$inst getMaster]
    foreach group $group_order {
        set rows {}
        foreach pattern $groups($group) {
            foreach mterm [$master getMTerms] {
                if {[string match $pattern [$mterm getName]]} {
                    lappend rows $mterm
                }
            }
        }
        set rows [lsort -unique $rows]
        set edges {}
        set layers {}
        set centers {}
        set tracked 0
        set offset 0
        set sides {}
        foreach mterm $rows {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set layer [[$box getTechLayer] getName]
            set pin_box [placed_box $inst $box]
            lassign $pin_box x0 y0 x1 y1
            set center [expr {($x0 + $x1) / 2}]
            lappend edges [edge_of $inst $pin_box]
            lappend layers $layer
            lappend centers [list $center [$mterm getName]]
            incr tracked [on_track $layer $center]
            set iterm [$inst findITerm [$mterm getName]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts "unconnected [$inst getName]/[$mterm getName]"
                incr failures
                continue
            }
            lassign [route_offset $pin_box $net $iterm] kind distance
            set offset [expr {max($offset, $distance)}]
            lappend sides {*}[top_side $iterm]
        }
        set centers [lsort -integer -index 0 $centers]
        set pitch ""
        for {set i 1} {$i < [llength $centers]} {incr i} {
            set step [expr {[lindex $centers $i 0] - [lindex $centers $i-1 0]}]
            if {$pitch eq "" || $step < $pitch} {
                set pitch $step
            }
        }
        set span [format "%.3f-%.3f" [microns [lindex $centers 0 0]] [microns [lindex $centers end 0]]]
        set sides [lsort -unique $sides]
        if {[llength $sides] > 3} {
            set sides [concat [lrange $sides 0 2] "and [expr {[llength $sides] - 3}] more"]
        }
        puts [format "%-9s %-3s %-10s %5d %-6s %-5s %-17s %-7s %4d/%-3d %-9.3f %s" \
            [$inst getName] [$inst getOrient] $group [llength $rows] [join [lsort -unique $edges] ,] \
            [join [lsort -unique $layers] ,] $span [expr {$pitch eq "" ? "-" : [format %.3f [microns $pitch]]}] \
            $tracked [llength $rows] [microns $offset] [join $sides " "]]
        puts "  order [$inst getName] $group [lindex $centers 0 1] (west) to [lindex $centers end 1] (east)"
        if {$offset > 0 || $tracked != [llength $rows] || [lsort -unique $edges] ne "south"} {
            incr failures
        }
    }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# Each M6 supply pin of a slice must be crossed by an M7 strap of its own net.
foreach inst $slices {
    foreach supply {VDD VSS} {
        set mterm [[$inst getMaster] findMTerm $supply]
        set straps {}
        foreach swire [[[block] findNet $supply] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                    lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        set pins 0
        set crossed 0
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr pins
                lappend layers [[$box getTechLayer] getName]
                set pin_box [placed_box $inst $box]
                foreach strap $straps {
                    if {[box_distance $pin_box $strap] == 0} {
                        incr crossed
                        break
                    }
                }
            }
        }
        puts [format "%-9s %-3s %-10s %5d %-6s %-5s crossed by M7 %s straps: %d of %d" \
            [$inst getName] [$inst getOrient] $supply $pins - [join [lsort -unique $layers] ,] $supply $crossed $pins]
        if {$crossed != $pins} {
            incr failures
        }
    }
}

puts "pin_plan_failures $failures"
if {$failures} {
    exit 1
}
