# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/fill.tcl
load_corners 1

proc extract {} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::reports/eco.spef
    read_spef -corner slow $::reports/eco.spef
    read_spef -corner fast $::reports/eco.spef
}

extract
record_slack routed

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Setup and hold misses left after detailed routing are repaired on the
# extracted parasitics. Only new and resized cells move, and only the nets
# whose pins changed are routed again.
set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
set hold_miss  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0 || [sta::worst_slack_scene [sta::find_scene slow] min] < 0}]
record eco_needed [expr {$setup_miss || $hold_miss}]

if {$setup_miss || $hold_miss} {
    remove_fillers
    set fixed {}
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin 3 -sequence "sizeup,swap,buffer,vt_swap"
    }
    repair_timing -hold -hold_margin 3
    detailed_placement
    foreach inst $fixed {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Wires of every net on a new, resized or moved cell are routed again.
    set changed 0
    foreach inst [[block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    record eco_cells_changed $changed
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

    place_fillers
    connect_supplies
    check_placement -verbose
    extract
}

record_slack eco

# The extractor reorders the routed wires and drops the router's patches, so
# a database with nothing to repair passes on unchanged.
if {$setup_miss || $hold_miss} {
    save_stage
} else {
    file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
}
