# ------------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners in one session, for clock tree and routing stages
# ------------------------------------------------------------------------------

# Hold is repaired at the fast corner and setup at the slow one, so the
# stages from the clock tree on load both. The views stage and the reports
# of the final stage load one corner a session instead.
proc load_corners {{tree_built 0}} {
    set ::clock_tree_built 0
    define_corners slow fast
    foreach file [library_files WC] {
        read_liberty -corner slow $file
    }
    foreach file [library_files BC] {
        read_liberty -corner fast $file
    }
    read_db $::env(FLOW_IN)
    read_clock_vt_lefs
    read_sdc [flow_sdc]
    set_dont_use [concat $::env(FLOW_DONT_USE) [clock_vt_dont_use]]
    set_parasitic_estimates
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The constraints are read again once the tree stands and its parasitics are
# in, so that port budgets count from the mean clock arrival at the
# registers. The reference register is chosen when the constraints are read,
# and they cannot be read again after that, so this comes after the last
# change to the tree: read on the tree before its branches were balanced and
# without parasitics, the reference stood 21 ps before the mean at FF, and
# hold repair put six buffers on each memory read data input (run 43). The
# constraints' loads need the parasitics again afterwards.
proc read_sdc_after_tree {} {
    set ::clock_tree_built 1
    read_sdc [flow_sdc]
}

# One extraction for both scenes
proc read_spef_corners {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Extracted parasitics for both scenes, with the constraints read on them
proc read_spef_after_tree {spef} {
    foreach pass {1 2} {
        read_spef_corners $spef
        if {$pass == 1} {
            read_sdc_after_tree
        }
    }
}

# Setup and hold figures of both corners for the run record
proc record_slack {prefix} {
    foreach corner {slow fast} {
        record ${prefix}_wns_${corner}_ps  [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]]
        record ${prefix}_hold_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    }
    record ${prefix}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
