# ------------------------------------------------------------------------------
# eco_slew.tcl
# Slew repair on the routed database's extracted parasitics
# ------------------------------------------------------------------------------

# The global routing stage repairs slew by the resizer's wire estimate, which
# counts a net by its Steiner length. In the top's band, routes detour: run
# 52's routed top left five pins over the 320 ps limit at SS; the three nets
# read had 0.27 to 0.50 fF of extracted wire capacitance per micron of their
# pins' bounding box, against 0.173 fF/um in the estimate (the band's 3,662
# nets of 30 um or more: median 0.196, 90th percentile 0.26). The ECO stage reads the
# routed extraction, so it mends what is left there: a driver over the limit
# takes a stronger cell of its function, or a buffer beside it where there
# is none; loads over the limit get a buffer halfway along the net.

# Slew limit less the margin that the new routes keep, in percent
set ::eco_slew_margin 5.0

# Buffer for the splits, in the flow's first Vt
proc eco_slew_buffer {} {
    return BUFx4f_ASAP7_75t_[string map {VT ""} [lindex $::env(FLOW_VT) 0]]
}

# Pins of standard cells over their 320 ps limit less the margin, at the
# worst scene, as {pin net} pairs, written to the report as well. Run 52's
# sign-off listed only standard cells' pins, against the libraries' limit,
# and none of the SRAMs', the slices' or the ports' pins (slice inputs read
# up to 378 ps in this stage). Nets driven by a tie cell are constants and
# are left out: a TIELOx1 on 44 SRAM write data and port pins read 858 ps
# here, and sign-off's report did not list it.
proc slew_violators {report} {
    set limit [expr {320.0 * (1.0 - $::eco_slew_margin / 100.0)}]
    set found {}
    set file [open $report w]
    puts $file [format "Standard cell pins over %.1f ps (320 ps less %.1f%%)" $limit $::eco_slew_margin]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TIE* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set driver [net_driver $net]
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set name [iterm_name $iterm]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend found [list $name [$net getName]]
                puts $file [format "%s %.1f" $name $slew]
            }
        }
    }
    close $file
    return $found
}

# A net's driving instance pin, or its input port as a location
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The stronger flavor of an ASAP7 cell, of the same function and Vt and not
# barred from the flow: the weakest with at least twice the drive. Registers
# and latches are left alone (their flavors differ in more than drive).
proc stronger_master {master} {
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive f vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> other]} {
                continue
            }
            if {$other < 2 * $drive} {
                continue
            }
            set barred 0
            foreach pattern $::env(FLOW_DONT_USE) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "" || $other < $best_drive)} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

# Edits for the violators found before any other edit: the driver first,
# then the loads of the same net. Returns the
# instances whose master changed, which must not stay locked while the new
# cells are legalized.
proc repair_slew {violators} {
    set block [ord::get_db_block]
    set by_net {}
    foreach item $violators {
        lassign $item name net_name
        dict lappend by_net $net_name $name
    }
    set resized {}
    set split 0
    set driven 0
    dict for {net_name names} $by_net {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            # The hold cells changed the net: its slew is judged again after routing
            record eco_slew_skipped $net_name
            continue
        }
        set driver [net_driver $net]
        set loads {}
        set at_driver 0
        foreach name $names {
            set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
            if {[$iterm getNet] ne $net} {
                record eco_slew_skipped $name
                continue
            }
            if {$driver ne "" && $iterm eq $driver} {
                set at_driver 1
            } else {
                lappend loads $iterm
            }
        }

        # The driver itself is slow: a stronger flavor, or a buffer beside it
        if {$at_driver} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set stronger [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] ? "" : [stronger_master $master]}]
            if {$stronger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $stronger]
                lappend resized $inst
                record eco_slew_resized "[$inst getName] $master $stronger"
            } else {
                set nets [get_nets $net_name]
                if {[llength $nets] != 1} {
                    error "net $net_name not found once"
                }
                set buffer [insert_buffer -buffer_cell [eco_slew_buffer] -net $nets \
                    -buffer_name eco_slew -net_name eco_slew_net]
                lassign [pin_location $driver] x y
                set db_buffer [$block findInst [get_full_name $buffer]]
                $db_buffer setLocation $x $y
                $db_buffer setPlacementStatus PLACED
                incr driven
                continue
            }
        }

        # Loads far down the wire: a buffer halfway, feeding them. A stronger
        # driver alone leaves the wire's own share: run 52's AND2x2 _71541_
        # read 312 ps at its output and 386 ps at its load 74 um away.
        if {[llength $loads]} {
            if {$driver eq ""} {
                set bterm [lindex [$net getBTerms] 0]
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set from [list [$box xCenter] [$box yCenter]]
            } else {
                set from [pin_location $driver]
            }
            set sx 0
            set sy 0
            set pins {}
            foreach iterm $loads {
                lassign [pin_location $iterm] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [sta::find_pin [iterm_name $iterm]]
            }
            set n [llength $loads]
            set x [expr {round(([lindex $from 0] + $sx / $n) / 2.0)}]
            set y [expr {round(([lindex $from 1] + $sy / $n) / 2.0)}]
            set buffer [insert_buffer -buffer_cell [eco_slew_buffer] -load_pins $pins \
                -buffer_name eco_slew -net_name eco_slew_net]
            set db_buffer [$block findInst [get_full_name $buffer]]
            $db_buffer setLocation $x $y
            $db_buffer setPlacementStatus PLACED
            incr split
        }
    }
    record eco_slew_resized_cells [llength $resized]
    record eco_slew_driver_buffers $driven
    record eco_slew_split_nets $split
    return $resized
}
