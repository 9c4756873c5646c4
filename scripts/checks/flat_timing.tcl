# ------------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold slack across both levels
# ------------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

set scene "$mode $corner"

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    result [expr {$worst >= 0}] "${check}_wns $scene" "[picoseconds $worst] ps" "at least 0"
    result [expr {$total >= 0}] "${check}_tns $scene" "[picoseconds $total] ps" "0"
}

# ------------------------------------------------------------------------------
# Slice port groups
# ------------------------------------------------------------------------------

# Each group is {label budget patterns mode}, from the slice's sign-off
# configuration. A group must have a path in the mode that its budget serves.
foreach group $::env(CHECK_PORT_GROUPS) {
    lassign $group label budget patterns needed
    set pins {}
    foreach slice $slices {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $slice/$pattern]
        }
    }
    if {$pins eq ""} {
        result 0 "port $label $scene" "no pins" "budget $budget"
        continue
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {$ends eq ""} {
            result [expr {$mode ne $needed ? "info" : 0}] "port $label $check $scene" "no path" "budget $budget"
            continue
        }
        set worst [[lindex $ends 0] slack]
        foreach end $ends {
            set worst [expr {min($worst, [$end slack])}]
        }
        result [expr {$worst >= 0}] "port $label $check $scene" "[picoseconds $worst] ps" "budget $budget"
    }
}

finish
