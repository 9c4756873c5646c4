# ------------------------------------------------------------------------------
# skew.tcl
# Clock arrival over the registers of both levels
# ------------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

set widest_spread 100.0

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each register takes the midpoint of its early and late rising arrival, so
# that the derates do not count as skew. SRAM clock pins are registers here.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set unclocked {}
set arrivals {}
set levels {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} {
        lappend unclocked $name
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set level top
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            set level $slice
        }
    }
    dict lappend arrivals $clock $time
    dict lappend levels $clock,$level $time
}
set examples [expr {$unclocked eq "" ? "" : ", not [lrange $unclocked 0 2]"}]
result [expr {$unclocked eq ""}] "registers without one clock $corner" [llength $unclocked] "none$examples"

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

dict for {clock times} $arrivals {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    result [expr {$spread <= $widest_spread}] "spread $clock $corner" [format "%.1f ps" $spread] "at most $widest_spread ps over [llength $times] pins"
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# A hierarchical pin has no timing node, so a slice's pin arrival is taken at
# the earliest cell input on the slice's own clk net.
proc pin_arrival {slice} {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
        if {[string first $slice/ [get_full_name $pin]] == 0 &&
            ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    if {$times eq ""} {
        return ""
    }
    return [tcl::mathfunc::min {*}$times]
}

# The specification sets no insertion limit for either level, so the mean
# arrivals and the slice insertion are reported beside the spread.
if {![dict exists $levels clk,top]} {
    result 0 "top registers on clk $corner" 0 "at least one"
} else {
    result info "mean arrival top clk $corner" [format "%.1f ps" [mean [dict get $levels clk,top]]] "from the clk port"
}
foreach slice $slices {
    set start [pin_arrival $slice]
    if {![dict exists $levels clk,$slice] || $start eq ""} {
        result 0 "insertion $slice clk $corner" "not found" "registers and a clk pin arrival"
        continue
    }
    set average [mean [dict get $levels clk,$slice]]
    result info "mean arrival $slice clk $corner" [format "%.1f ps" $average] "from the clk port"
    result info "insertion $slice clk $corner" [format "%.1f ps" [expr {$average - $start}]] "from the slice pin"
}

finish
