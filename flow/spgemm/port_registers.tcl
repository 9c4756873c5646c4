# ------------------------------------------------------------------------------
# port_registers.tcl
# Memory port registers moved under their pins
# ------------------------------------------------------------------------------

# Memory channel bits have about 320 ps between the pin and the register, so
# each port register, and an inverter or buffer between it and the pin, is
# moved into a row along the south core edge under its pin. The placer left
# them near their other logic.
proc port_register {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DFF* $master] || [string match SDFH* $master]} {
            return [list $inst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || $next eq $net || [[$other getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach far [$next getITerms] {
                set register [$far getInst]
                set master [[$register getMaster] getName]
                if {[string match *DFF* $master] || [string match SDFH* $master]} {
                    return [list $register $inst]
                }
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
        foreach inst [port_register [$bterm getNet]] {
            $inst setLocation [expr {$x + $step}] $row_y
            $inst setPlacementStatus PLACED
            set step [dbu 0.5]
            incr moved
        }
    }
    return $moved
}
