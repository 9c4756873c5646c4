# ------------------------------------------------------------------------------
# port_registers.tcl
# Memory port registers moved under their pins
# ------------------------------------------------------------------------------

# Memory channel bits have about 320 ps between the pin and the register, so
# each port register, and an inverter or buffer between it and the pin, is
# moved into a row along the south core edge under its pin. The placer left
# them near their other logic.
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match DFF* $master] || [string match SDFH* $master]}]
}

# The register on a port net and the inverters and buffers between them,
# register first, searched at most eight cells deep: timing-driven placement
# buffers a long port wire in a chain (run 31: mem_req_ready was not found
# at three, and its register stood 347 um from its pin).
proc port_register {net {depth 8} {seen {}}} {
    foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]]} {
            return [list [$iterm getInst]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [$inst getName] in $seen} {
            continue
        }
        lappend seen [$inst getName]
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || $next eq $net || [[$other getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set found [port_register $next [expr {$depth - 1}] $seen]
            if {$found ne ""} {
                return [concat $found [list $inst]]
            }
        }
    }
    return {}
}

# The register that drives an output port and the inverters and buffers
# after it, register first. Only the driver of each net is followed, since
# timing-driven placement may already have buffered a long port wire.
proc output_register {net} {
    set cells {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[is_register $driver]} {
            return [concat [list $driver] $cells]
        }
        if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
            return {}
        }
        set cells [concat [list $driver] $cells]
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

proc port_cells {bterm} {
    if {[$bterm getIoType] eq "OUTPUT"} {
        return [output_register [$bterm getNet]]
    }
    return [port_register [$bterm getNet]]
}

# The south pins stand 0.768 um apart and a scan flop is 1.35 um wide, so the
# registers are spread over four rows in pin order, which leaves room for the
# buffers moved with them.
proc move_port_registers {pattern} {
    set row_y      [expr {[[[block] getCoreArea] yMin] + [dbu 0.54]}]
    set row_height [dbu 0.27]
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ports [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm]
    }

    set moved 0
    set index 0
    foreach port [lsort -integer -index 0 $ports] {
        lassign $port x bterm
        set y [expr {$row_y + ($index % 4) * $row_height}]
        incr index
        set step 0
        set cells [port_cells $bterm]
        if {$cells eq ""} {
            puts "no port register found for [$bterm getName]"
        }
        foreach inst $cells {
            $inst setLocation [expr {$x + $step}] $y
            $inst setPlacementStatus PLACED
            set step [dbu 0.5]
            incr moved
        }
    }
    return $moved
}

