# ------------------------------------------------------------------------------
# ports.tcl
# Port lists in bus bit order for pin plans
# ------------------------------------------------------------------------------

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

proc compare_bits {a b} {
    return [expr {[bit_index $a] - [bit_index $b]}]
}

# Port names matching each pattern in turn, buses in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend group $name
            }
        }
        if {$group eq ""} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -command compare_bits $group]
    }
    return $names
}
