# ------------------------------------------------------------------------------
# eco.tcl
# Hold repair round on the routed database
# ------------------------------------------------------------------------------

# The resizer's repair did not run on the routed slice (runs 29 and 34:
# RSZ-0074, or signal 11 in GlobalRouter::addDirtyNet), so this stage puts
# hold cells ahead of the endpoints by hand. Run 39's repair of that kind
# stopped in detailed routing after 90 minutes, at 29 GB, with DRT-1231 on a
# pin of an untouched net; such nets are now routed again as well.
source flow/common.tcl
source flow/corners.tcl
source flow/fill.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The extractor reorders the routed wires and drops the router's patches, and
# a detailed route after it in the same session fails (DRT-0206, or a crash).
# The input is therefore extracted by a second session of this script.
if {[info exists ::env(FLOW_ECO_SPEF)]} {
    read_db $::env(FLOW_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLOW_ECO_SPEF)
    exit
}

# Vt swaps for setup are chosen by a third session, which never starts the
# global router: swapped in this one, in the router's incremental mode, the
# swapped cells' nets came out with 15 opens (run 41, sign-off's LVS), though
# the flavors share one layout.
if {[info exists ::env(FLOW_ECO_SWAPS)]} {
    load_corners 1
    read_spef_after_tree $::env(FLOW_ECO_ROUTED)
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The resizer needs the router's incremental mode on a routed database
    # (signal 11 without it); this session's routes are thrown away.
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -sequence "vt_swap"
    set file [open $::env(FLOW_ECO_SWAPS) w]
    foreach inst [[block] getInsts] {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            puts $file [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    close $file
    exit
}

# A round whose routing fails keeps the routed input with the Vt swaps alone,
# which change no route: a fourth session applies them to the input.
if {[info exists ::env(FLOW_ECO_APPLY)]} {
    read_db $::env(FLOW_IN)
    set count 0
    if {[file exists $::env(FLOW_ECO_APPLY)]} {
        set file [open $::env(FLOW_ECO_APPLY)]
        foreach line [split [string trim [read $file]] \n] {
            if {$line eq ""} {
                continue
            }
            lassign $line name master
            [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
        close $file
    }
    record eco_fallback_vt_swaps $count
    save_stage
    exit
}

# Extraction session
set openroad [expr {[info exists ::env(FLOW_OPENROAD)] ? $::env(FLOW_OPENROAD) : "openroad"}]
set spef $reports/eco_routed.spef
set ::env(FLOW_ECO_SPEF) $spef
exec $openroad -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
unset ::env(FLOW_ECO_SPEF)

# Design and parasitics
load_corners 1
read_spef_after_tree $spef

# Figures before repair
record_slack eco_before
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Worst slack at a pin, in ps
proc slack_at {pin scene min_max} {
    set ends [find_timing_paths -to $pin -scenes $scene -path_delay $min_max]
    if {$ends eq ""} {
        return ""
    }
    return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# Hold counts at both scenes, since the slow scene's longer clock tree can
# read worse hold than the fast one.
set hold_margin 5.0
set hold_scenes {fast slow}

# Worst hold of both scenes
proc hold_slack {pin} {
    set worst ""
    foreach scene $::hold_scenes {
        set slack [slack_at $pin $scene min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Setup at the slow scene
proc setup_slack {pin} {
    set slack [slack_at $pin slow max]
    return [expr {$slack eq "" ? 1e9 : $slack}]
}

# Path ends are freed by the next timing query, so only their pins are kept.
set endpoints {}
foreach scene $hold_scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -slack_max $hold_margin] {
        dict set endpoints [get_full_name [$end pin]] [$end pin]
    }
}

# Setup misses
set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -slack_max 0]]
record eco_hold_endpoints [dict size $endpoints]
record eco_setup_misses $setup_misses

# The routed input passed on unchanged. A copy keeps the input's date, which
# is older than the stage's hash, so make ran the stage again at each call
# (run 46); the output is dated now.
proc pass_input_on {} {
    file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
    file mtime $::env(FLOW_OUT) [clock seconds]
}

# Nothing to repair
if {![dict size $endpoints] && !$setup_misses} {
    record eco_repaired 0
    pass_input_on
    exit
}

# Pins and cells of each signal net. Flavors of one cell share its layout,
# so a Vt swap leaves the routes as they are.
proc net_pins {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set layout [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $layout \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# State before the edits
set nets_before [net_pins]
set masters {}
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Setup sizing
# ------------------------------------------------------------------------------

# Setup takes Vt swaps only, which keep every route. With larger cells too,
# run 41's slice routed the 14 changed nets again over the whole slice, with
# 631 and then 938 violations in the router's first passes and DRT-1231 in
# its third. A failed choice of swaps is recorded and the round goes on.
set swaps $reports/eco_swaps.txt
file delete $swaps
if {$setup_misses} {
    set ::env(FLOW_ECO_SWAPS)  $swaps
    set ::env(FLOW_ECO_ROUTED) $spef
    if {[catch {exec $openroad -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message]} {
        record eco_setup_sizing "failed: $message"
    }
    unset ::env(FLOW_ECO_SWAPS) ::env(FLOW_ECO_ROUTED)
    set count 0
    if {[file exists $swaps]} {
        set file [open $swaps]
        foreach line [split [string trim [read $file]] \n] {
            if {$line eq ""} {
                continue
            }
            lassign $line name master
            [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
        close $file
    }
    record eco_vt_swaps $count
    record_slack eco_sized
}

# The global router's incremental mode starts before the first edit of the
# layout, so that it sees every net that the edits change.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# The platform's hold cells in the flow's first Vt, shortest delay first.
# The dont-use list bars them from the repair tools but not from an explicit
# insert.
set vt_tag [string map {VT ""} [lindex $::env(FLOW_VT) 0]]
set hold_cells {}
foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt_tag
}
set max_chain 4

# The new nets have no parasitics until they are routed, so setup at the
# endpoint keeps 10 ps.
set setup_margin 10.0

# Chain ahead of each endpoint
set buffers 0
set skipped 0
set file [open $reports/eco_buffers.rpt w]
foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set hold_start [hold_slack $pin]
    set chain {}
    while {[dict size $chain] < $max_chain && [hold_slack $pin] < $hold_margin
           && [setup_slack $pin] >= $setup_margin} {
        if {[catch {insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
                -buffer_name eco_hold -net_name eco_hold_net} buffer]} {
            puts $file "$name: $buffer"
            break
        }
        # Larger cells in turn
        set kept ""
        foreach cell $hold_cells {
            replace_cell $buffer $cell
            if {[setup_slack $pin] < $setup_margin} {
                break
            }
            set kept $cell
            if {[hold_slack $pin] >= $hold_margin} {
                break
            }
        }
        if {$kept eq ""} {
            remove_buffers $buffer
            break
        }
        replace_cell $buffer $kept
        dict set chain [get_full_name $buffer] $kept
    }
    if {![dict size $chain]} {
        incr skipped
    }
    incr buffers [dict size $chain]
    puts $file [format "%s: hold %.1f to %.1f ps, setup %.1f ps, %s" $name $hold_start \
        [hold_slack $pin] [setup_slack $pin] [expr {[dict size $chain] ? $chain : "no cell"}]]
}
close $file
record eco_buffers $buffers
record eco_skipped $skipped

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

remove_fillers

# Unchanged cells locked
set locked {}
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}

# Legalization of changed cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
record eco_new_or_resized_cells $changed

# Nets whose pins changed or moved
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}

# Nothing changed
if {![llength $touched] && !$changed} {
    record eco_rerouted_nets 0
    record eco_repaired 0
    pass_input_on
    exit
}

# Global routes of changed nets. Swaps made in the router's incremental mode
# left 15 opens on the swapped cells' nets (run 41), and which step tore them
# was not traced, so a round of Vt swaps alone stops short of the router, and
# otherwise those nets are routed again too.
file delete $reports/eco_drc.rpt
if {[llength $touched]} {
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched [$net getName]
                }
            }
        }
    }
    set touched [lsort -unique $touched]
}
record eco_rerouted_nets [llength $touched]

# Wires of changed nets
foreach name $touched {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the edits did not touch. The wires of the nets on the named pins are
# then destroyed too, and the router runs again, three rounds at most.
proc route_design {} {
    global reports
    set route [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 24 -verbose 1]
    for {set round 1} {$round <= 3} {incr round} {
        if {![catch {tee -variable log $route} message]} {
            record eco_route_rounds $round
            return
        }
        # Nets on the named pins
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error $message
        }
        foreach {line name} $pins {
            set slash [string last / $name]
            set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $name, which is no cell pin"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            record eco_access_net [$net getName]
        }
    }
    error "detailed routing stopped with DRT-1231 in each of 3 rounds"
}

# The routed input with the Vt swaps alone, written by a session of its own,
# and the end of this one
proc fall_back {reason} {
    global openroad
    record eco_fallback $reason
    set ::env(FLOW_ECO_APPLY) $::swaps
    exec $openroad -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
    record eco_repaired 0
    exit
}

# Routing and antennas, where nets changed. A router that stops, or leaves
# violations, ends the round with the input's routes and the swaps alone.
if {[llength $touched]} {
    if {[catch {
        route_design
        if {[repair_antennas]} {
            route_design
        }
    } message]} {
        fall_back "detailed routing failed: [lindex [split $message \n] 0]"
    }
}
check_antennas -report_file $reports/eco_antennas.rpt

# Router violations
set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
record eco_drc_count $drc_count
if {$drc_count} {
    fall_back "$drc_count router violations left"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

place_fillers
connect_supplies
check_placement -verbose
record eco_repaired 1
save_stage

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction after saving
set spef $reports/eco_repaired.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Figures after repair
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
record_slack eco_after
