# ------------------------------------------------------------------------------
# common.tcl
# Result lines and exit status of the checks
# ------------------------------------------------------------------------------

set failed 0

# One line per figure: status, figure, value and limit
proc result {passed name value limit} {
    global failed
    if {$passed eq "info"} {
        set status info
    } elseif {$passed} {
        set status pass
    } else {
        set status FAIL
        incr failed
    }
    puts [format "%-4s  %-40s %14s  %s" $status $name $value $limit]
}

# A check that finds no figure at all has not run.
proc finish {} {
    global failed
    puts "CHECK COMPLETE"
    exit [expr {$failed ? 1 : 0}]
}

proc required_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or names no readable file"
        exit 2
    }
    return $::env($name)
}
