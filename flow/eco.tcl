# ------------------------------------------------------------------------------
# eco.tcl
# Hold repair round on the routed database
# ------------------------------------------------------------------------------

# The resizer's repair did not run on the routed slice (runs 29 and 34:
# RSZ-0074, or signal 11 in GlobalRouter::addDirtyNet), so this stage puts
# hold cells ahead of the endpoints by hand. Each step runs in a session of
# its own, chosen by the variable that names its file: extraction, Vt swaps,
# edits, routing and the fallback. The session started by make only runs the
# others, so that no design stays loaded while the router runs.
source flow/common.tcl
source flow/corners.tcl
source flow/fill.tcl
source flow/eco_wires.tcl
source flow/clock_pins.tcl
source flow/clock_vt.tcl
source flow/eco_slew.tcl

# The routed input passed on unchanged. A copy keeps the input's date, which
# is older than the stage's hash, so make ran the stage again at each call
# (run 46); the output is dated now.
proc pass_input_on {} {
    file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
    file mtime $::env(FLOW_OUT) [clock seconds]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The extractor reorders the routed wires and drops the router's patches, and
# a detailed route after it in the same session fails (DRT-0206, or a crash).
if {[info exists ::env(FLOW_ECO_SPEF)]} {
    read_db $::env(FLOW_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLOW_ECO_SPEF)
    exit
}

# ------------------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------------------

# The resizer needs the global router's incremental mode on a routed
# database (signal 11 without it), so the swaps are chosen in a session whose
# routes are thrown away. The edit session applies them before its own
# incremental mode starts: made inside it, they cost the swapped cells' nets
# their wires, which fits the 15 opens of run 41's swaps. The clock tree's
# cells are trimmed first (flow/clock_vt.tcl), and setup is repaired on the
# trimmed tree.
if {[info exists ::env(FLOW_ECO_SWAPS)]} {
    load_corners 1
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    read_spef_corners $::env(FLOW_ECO_ROUTED)
    trim_clock_vt clk
    read_sdc_after_tree
    read_spef_corners $::env(FLOW_ECO_ROUTED)
    record_slack eco_trimmed
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -sequence "vt_swap"

    # The Vt swap can take a cell of another width (run 61: BUFx4f_R became
    # BUFx6f_L, BUFx10_R BUFx12f_L), which then overlaps its neighbours,
    # locked in the edit session, and stops its placement check. Such a cell
    # takes the new Vt at its old size, or else keeps its old master.
    set refit 0
    foreach inst [[block] getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            continue
        }
        set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
        set new [$inst getMaster]
        if {[$old getName] eq [$new getName] || [$old getWidth] == [$new getWidth]} {
            continue
        }
        set same NULL
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$new getName] -> vt]} {
            set same [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$old getName] _ASAP7_75t_$vt]]
        }
        if {$same ne "NULL" && [$same getWidth] == [$old getWidth]} {
            $inst swapMaster $same
        } else {
            $inst swapMaster $old
        }
        incr refit
    }
    record eco_swaps_refit $refit
    record_slack eco_setup_sized
    set file [open $::env(FLOW_ECO_SWAPS) w]
    foreach inst [[block] getInsts] {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            puts $file [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    close $file
    exit
}

# Vt swaps from a file
proc apply_swaps {name} {
    set count 0
    if {[file exists $name]} {
        set file [open $name]
        foreach line [split [string trim [read $file]] \n] {
            if {$line eq ""} {
                continue
            }
            lassign $line inst master
            [[block] findInst $inst] swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
        close $file
    }
    return $count
}

# ------------------------------------------------------------------------------
# Fallback
# ------------------------------------------------------------------------------

# A round whose routing fails keeps the routed input with the Vt swaps alone,
# which change no route.
if {[info exists ::env(FLOW_ECO_APPLY)]} {
    read_db $::env(FLOW_IN)
    read_clock_vt_lefs
    record eco_fallback_vt_swaps [apply_swaps $::env(FLOW_ECO_APPLY)]
    save_stage
    exit
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_ECO_EDIT)]} {
    load_corners 1

    # --------------------------------------------------------------------------
    # Clock trim and setup sizing
    # --------------------------------------------------------------------------

    # The clock tree's cells are trimmed and setup is sized by Vt swaps only,
    # which keep every route, in a session of their own. They are applied
    # before the constraints are read on the routes, which choose the port
    # references by clock arrival, and hold is judged after them. With larger
    # cells too, run 41's slice routed the 14 changed nets again over the
    # whole slice, with 631 and then 938 violations in the router's first
    # passes and DRT-1231 in its third. A failed choice of swaps is recorded
    # and the round goes on.
    set swaps $reports/eco_swaps.txt
    set ::env(FLOW_ECO_SWAPS) $swaps
    if {[catch {exec $::env(FLOW_OPENROAD) -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message]} {
        record eco_setup_sizing "failed: $message"
    }
    unset ::env(FLOW_ECO_SWAPS)
    set swapped [apply_swaps $swaps]
    record eco_vt_swaps $swapped
    read_spef_after_tree $::env(FLOW_ECO_ROUTED)

    # Figures before the hold cells, with the swaps
    record_slack eco_before
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt
    report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt

    # Worst slack at a pin, in ps
    proc slack_at {pin scene min_max} {
        set ends [find_timing_paths -to $pin -scenes $scene -path_delay $min_max]
        if {$ends eq ""} {
            return ""
        }
        return [expr {1e12 * [[lindex $ends 0] slack]}]
    }

    # Hold counts at both scenes, since the slow scene's longer clock tree can
    # read worse hold than the fast one. The margin is 1 ps because sign-off
    # read the same hold as this stage's extraction (runs 46 and 49), while
    # each routing round costs the router's first passes over the whole die:
    # run 51's slice spent 36 minutes of its critical path routing one hold
    # buffer for an endpoint at +4.9 ps under the former 5 ps.
    set hold_margin 1.0
    set hold_scenes {fast slow}

    # SRAM inputs keep 12 ps: the routing of the stage's cells took run 51's
    # staging SRAM write data from at least +1 to -2.1 ps at FF, and a trial's
    # address input from at least +1 to -10.2 ps (runs/eighth_pass.rst).
    set macro_hold_margin 12.0

    # Registers launched from the block's input ports keep 6 ps: flat timing
    # over both levels read the top's memory read port registers 2.5 ps
    # worse at FF than the top's sign-off (run 52: -4.7 ps on 73 registers
    # against -2.2 ps on 26): the flat session counts the ports' budgets from
    # the mean clock arrival over both levels' registers, sign-off from the
    # top's own.
    set port_hold_margin 6.0
    set port_ends {}
    foreach scene $hold_scenes {
        foreach end [find_timing_paths -from [all_inputs] -path_delay min -scenes $scene \
                -group_path_count 1000000 -slack_max $port_hold_margin] {
            dict set port_ends [get_full_name [$end pin]] 1
        }
    }
    record eco_port_hold_ends [dict size $port_ends]

    proc pin_hold_margin {pin} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
            return $::macro_hold_margin
        }
        if {[dict exists $::port_ends [get_full_name $pin]]} {
            return $::port_hold_margin
        }
        return $::hold_margin
    }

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
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                -slack_max [expr {max($hold_margin, $macro_hold_margin)}]] {
            if {1e12 * [$end slack] < [pin_hold_margin [$end pin]]} {
                dict set endpoints [get_full_name [$end pin]] [$end pin]
            }
        }
    }

    set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -slack_max 0]]
    record eco_hold_endpoints [dict size $endpoints]
    record eco_setup_misses $setup_misses

    # Pins over the slew limit, found before any edit (flow/eco_slew.tcl)
    set slew_pins [slew_violators $reports/eco_slew_before.rpt]
    record eco_slew_pins [llength $slew_pins]

    # Nothing to route: the swaps alone, or the input as it came
    if {![dict size $endpoints] && ![llength $slew_pins]} {
        record eco_repaired 0
        if {$swapped} {
            save_stage
        } else {
            pass_input_on
        }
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

    # --------------------------------------------------------------------------
    # Hold cells
    # --------------------------------------------------------------------------

    # The platform's hold cells in the flow's first Vt, shortest delay first.
    # The dont-use list bars them from the repair tools but not from an explicit
    # insert.
    set vt_tag [string map {VT ""} [lindex $::env(FLOW_VT) 0]]
    set hold_cells {}
    foreach size {1 2 3 4} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$vt_tag
    }
    set max_chain 4

    # Where even the first hold cell takes the setup margin, a shorter cell of
    # the flow's last Vt, longest first: at SS, with 40 ps at the input and
    # 1.5 fF of load, HB1xp67 reads 47.2 ps in RVT, 36.6 in LVT and BUFx2 31.1
    # in LVT (21.1 and 18.6 ps at FF). Run 52's top left 26 memory read port
    # registers at up to -2.2 ps of hold at FF with 38 to 40 ps of setup,
    # which the RVT hold cell took below the margin.
    set fast_tag [string map {VT ""} [lindex $::env(FLOW_VT) end]]
    set short_cells [list HB1xp67_ASAP7_75t_$fast_tag BUFx2_ASAP7_75t_$fast_tag]

    # The new nets have no parasitics until they are routed, so setup at the
    # endpoint keeps 10 ps.
    set setup_margin 10.0

    # Chain ahead of each endpoint, found by trial. The trials run before the
    # global router's incremental mode starts: it destroys the wire of every
    # net it has seen change, and a cell tried and taken out again left 261
    # unchanged nets without wires (run 47).
    set chains {}
    set skipped 0
    set file [open $reports/eco_buffers.rpt w]
    foreach name [lsort [dict keys $endpoints]] {
        set pin [dict get $endpoints $name]
        set hold_start [hold_slack $pin]
        set chain {}
        while {[llength $chain] < $max_chain && [hold_slack $pin] < [pin_hold_margin $pin]
               && [setup_slack $pin] >= $setup_margin} {
            if {[catch {insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
                    -buffer_name eco_trial -net_name eco_trial_net} buffer]} {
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
                if {[hold_slack $pin] >= [pin_hold_margin $pin]} {
                    break
                }
            }
            if {$kept eq ""} {
                foreach cell $short_cells {
                    replace_cell $buffer $cell
                    if {[setup_slack $pin] >= $setup_margin} {
                        set kept $cell
                        break
                    }
                }
            }
            if {$kept eq ""} {
                remove_buffers $buffer
                break
            }
            replace_cell $buffer $kept
            lappend chain [list [get_full_name $buffer] $kept]
        }
        if {[llength $chain]} {
            dict set chains $name $chain
        } else {
            incr skipped
        }
        puts $file [format "%s: hold %.1f to %.1f ps, setup %.1f ps, %s" $name $hold_start \
            [hold_slack $pin] [setup_slack $pin] [expr {[llength $chain] ? $chain : "no cell"}]]
    }
    close $file
    record eco_skipped $skipped

    # Trial cells out again, last first. An unmatched name would take out
    # every buffer of the design.
    dict for {name chain} $chains {
        foreach link [lreverse $chain] {
            if {[llength [get_cells [lindex $link 0]]] != 1} {
                error "trial cell [lindex $link 0] not found"
            }
            remove_buffers [lindex $link 0]
        }
    }

    # --------------------------------------------------------------------------
    # Legalization
    # --------------------------------------------------------------------------

    remove_fillers
    set wired_before [wired_nets]

    # From here the global router records each net that changes.
    global_route -start_incremental

    # Chains again, as found
    set buffers 0
    dict for {name chain} $chains {
        foreach link $chain {
            insert_buffer -buffer_cell [lindex $link 1] -load_pins [dict get $endpoints $name] \
                -buffer_name eco_hold -net_name eco_hold_net
            incr buffers
        }
    }
    record eco_buffers $buffers

    # Slew edits after the hold cells; their cells move with the new ones.
    set resized [repair_slew $slew_pins]

    # Every cell of the input locked, the swapped ones too, so that only the
    # new cells move.
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend touched $name
        }
    }

    # Nothing changed
    if {![llength $touched] && !$buffers && !$swapped} {
        record eco_rerouted_nets 0
        record eco_repaired 0
        pass_input_on
        exit
    }

    # --------------------------------------------------------------------------
    # Global routes
    # --------------------------------------------------------------------------

    # Without -allow_congestion the router also rips up every net through a
    # gcell that overflows, and in the end legalizes the whole design.
    if {[llength $touched]} {
        global_route -end_incremental -allow_congestion -verbose \
            -congestion_report_file $reports/eco_congestion.rpt
    }

    # Wires of changed nets
    foreach name $touched {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Every other route kept
    record eco_touched_nets [llength $touched]
    set lost [lost_wires $wired_before $touched]

    # Nets that would stop the router's incremental mode, routed again from
    # their guides at once rather than one round each
    set edge [edge_nets]
    foreach name $edge {
        odb::dbWire_destroy [[[block] findNet $name] getWire]
    }
    record eco_edge_nets [llength $edge]
    record eco_rerouted_nets [expr {[llength $lost] + [llength $edge] + $buffers}]

    # A changed net without global routes cannot be routed.
    foreach name $touched {
        set net [[block] findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            error "changed net $name has no global route"
        }
    }
    write_db $::env(FLOW_ECO_EDIT)
    exit
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router's incremental mode keeps each routed net but builds its pins
# again from the wire's ends, in each tile of its first three passes. Where a
# wire of the input ends on a tile edge over a pin whose access points lie in
# the next tile, the router stops with DRT-1231 (run 47: pin SE of
# u_fetch.u_pointer_fifo.gen_entry[3].entry[0], wire end at x 191.520 um,
# access point at 190.521 um). The edit session drops the wires of such nets
# beforehand, as far as it can tell them. Nets named all the same are written
# to a file and lose their wires in the next round, which routes them from
# their guides.
if {[info exists ::env(FLOW_ECO_ROUTE)]} {
    set ::env(FLOW_IN) $::env(FLOW_ECO_ROUTE)
    load_corners 1

    # Result for the stage's own session
    proc finish {result} {
        set file [open $::reports/eco_route_status.txt w]
        puts $file $result
        close $file
    }

    # Nets named in earlier rounds
    set access_file $reports/eco_access_nets.txt
    set access {}
    if {[file exists $access_file]} {
        set file [open $access_file]
        set access [split [string trim [read $file]] \n]
        close $file
    }
    foreach name $access {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Nets named by DRT-1231, or an empty list when the router ran through
    proc route_design {} {
        global reports
        set route [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 24 -verbose 1]
        if {![catch {tee -variable log $route} message]} {
            return {}
        }
        set named {}
        foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            if {[string match PIN/* $name]} {
                set net [[[block] findBTerm [string range $name 4 end]] getNet]
            } else {
                set slash [string last / $name]
                set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
                set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            }
            lappend named [$net getName]
        }
        if {![llength $named]} {
            error $message
        }
        return $named
    }

    # Signal nets of two pins or more without a wire
    set unrouted 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    record eco_unrouted_nets $unrouted

    set start [clock seconds]
    file delete $reports/eco_drc.rpt
    set named {}
    if {$unrouted} {
        set named [route_design]
        if {![llength $named] && [repair_antennas]} {
            set named [route_design]
        }
    }
    record eco_route_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

    # A named net that has lost its wire already fails again.
    if {[llength $named]} {
        set file [open $access_file a]
        foreach name $named {
            record eco_access_net $name
            puts $file $name
        }
        close $file
        foreach name $named {
            if {$name in $access} {
                finish "failed: DRT-1231 on $name again"
                exit
            }
        }
        finish access
        exit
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
        finish "failed: $drc_count router violations left"
        exit
    }

    # Fill
    place_fillers
    connect_supplies
    check_placement -verbose
    record eco_repaired 1
    save_stage
    finish done

    # Extraction after saving
    set spef $reports/eco_repaired.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef_after_tree $spef

    # Figures after repair
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
    report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/eco_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
    record_slack eco_after
    exit
}

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

set ::env(FLOW_OPENROAD) [expr {[info exists ::env(FLOW_OPENROAD)] ? $::env(FLOW_OPENROAD) : "openroad"}]

# This script again, as the session that the variable selects
proc session {variable value} {
    set ::env($variable) $value
    set failed [catch {exec $::env(FLOW_OPENROAD) -no_init -exit -threads [ord::thread_count] \
        [info script] >@ stdout 2>@ stderr} message]
    unset ::env($variable)
    return [expr {$failed ? $message : ""}]
}

# The routed input with the Vt swaps alone, and the end of the stage
proc fall_back {reason} {
    record eco_fallback $reason
    set message [session FLOW_ECO_APPLY $::reports/eco_swaps.txt]
    if {$message ne ""} {
        error "fallback session failed: $message"
    }
    record eco_repaired 0
    exit
}

# Extraction and edits
set spef $reports/eco_routed.spef
set edited $reports/eco_edited.odb
file delete $edited $reports/eco_swaps.txt $reports/eco_access_nets.txt
set message [session FLOW_ECO_SPEF $spef]
if {$message ne ""} {
    error "extraction session failed: $message"
}
set ::env(FLOW_ECO_ROUTED) $spef
set message [session FLOW_ECO_EDIT $edited]
if {$message ne ""} {
    fall_back "edit session failed: [lindex [split $message \n] 0]"
}
if {![file exists $edited]} {
    exit
}

# Routing rounds
for {set round 1} {$round <= 4} {incr round} {
    record eco_route_round $round
    file delete $reports/eco_route_status.txt
    set message [session FLOW_ECO_ROUTE $edited]
    set result ""
    if {[file exists $reports/eco_route_status.txt]} {
        set file [open $reports/eco_route_status.txt]
        set result [string trim [read $file]]
        close $file
    }
    if {$result eq ""} {
        set result "failed: routing session ended without a result"
    }
    if {$result eq "done"} {
        if {$message ne ""} {
            error "reports after routing failed: $message"
        }
        record eco_route_rounds $round
        exit
    }
    if {$result ne "access"} {
        fall_back [expr {$message eq "" ? $result : "$result ([lindex [split $message \n] 0])"}]
    }
}
fall_back "detailed routing stopped with DRT-1231 in each of 4 rounds"
