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
# register first, searched at most three cells deep.
proc port_register {net {depth 3} {seen {}}} {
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

proc move_port_registers {pattern} {
    set row_y [expr {[[[block] getCoreArea] yMin] + [dbu 0.54]}]
    set moved 0
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set step 0
        set cells [port_register [$bterm getNet]]
        if {$cells eq ""} {
            puts "no port register found for [$bterm getName]"
        }
        foreach inst $cells {
            $inst setLocation [expr {$x + $step}] $row_y
            $inst setPlacementStatus PLACED
            set step [dbu 0.5]
            incr moved
        }
    }
    return $moved
}
