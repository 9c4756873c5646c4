# ------------------------------------------------------------------------------
# clock_gates.tcl
# Clock gates of the top in the low-Vt flavor
# ------------------------------------------------------------------------------

# The top's clock gates stand far from much of the logic that enables them:
# at global routing of run 45 the gather's four write beat gates missed
# setup by up to 38 ps at SS, each gate clocked about 270 ps before its 256
# flops and its enable coming across the band from the gather's control. At
# SS, the low-Vt gate asks 14 to 17 ps less setup of its enable than the
# regular one and passes the clock sooner, so its branch is fed later. The
# flavors share one layout and one function, and the dont-use list keeps
# the repair tools off the gates, so they are swapped here once, before
# detailed placement, as the tree's own buffers are low-Vt too.
proc fast_clock_gates {} {
    set count 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(ICGx\w+)_ASAP7_75t_R$} $name -> base]} {
            continue
        }
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "no low-Vt flavor of $name"
        }
        $inst swapMaster $master
        incr count
    }
    return $count
}
