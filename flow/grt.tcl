# ------------------------------------------------------------------------------
# grt.tcl
# Global routing, repair on routed estimates and antennas
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_pins.tcl
load_corners 1

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M2 and M3 carry the cells' pin access, so they are derated most.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [setting signal_layers] end] 0.20

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_latencies $reports/grt_latency_first.rpt

read_sdc_after_tree
estimate_parasitics -global_routing
record_slack grt_first

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Sign-off's extraction read the slice's routed reset paths 7.3 ps slower
# than the flow's (run 30: -3.8 ps against +3.5 ps), so setup keeps 12 ps.
# At the top, broadcast nets of 250 um from the band's middle to slices 0
# and 1 read 310 ps of slew here and 382 ps at sign-off (run 47), so slew
# keeps 25% and no net runs longer than 150 um unbuffered.
set slew_margin [expr {$level eq "spgemm" ? 25 : 10}]
set wire_limit  [expr {$level eq "spgemm" ? {-max_wire_length 150} : {}}]
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_limit
repair_timing -setup -setup_margin 12 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# The slice's sign-off read hold at its SRAM write data inputs up to 13 ps
# worse than this stage with a 10 ps margin (run 36: -3.0 ps on 11
# endpoints), so the slice keeps 20 ps. Run 49's top went from +6.4 ps of
# hold at FF at the end of this stage, with 10 ps kept, to -2.2 ps once
# routed (two pointer-FIFO endpoints behind the broadcaster), so the top
# keeps 16 ps: 6 ps beyond what routing took. The margin holds from the
# first pass on, since the last pass runs in the router's incremental mode,
# where each move is routed again: with 16 ps there alone, run 50 found 3,760
# endpoints in it and had not finished its first iteration after 15 minutes.
set hold_margin [expr {$level eq "spgemm" ? 16 : 20}]

# SRAM inputs and the top's memory read port registers lose more hold from
# these routes to the extracted routes with the ECO stage's clock trim than
# other endpoints, and the ECO stage keeps 12 ps at SRAM inputs and 6 ps at
# registers launched from input ports. A cell it inserts costs a full pass
# of the router. The slice's SRAM inputs lost up to 21.9 ps in run 56, the
# top's endpoints up to 24.6 ps in run 52 (runs/eleventh_pass.rst), so these
# endpoints keep the ECO stage's margin plus that loss. The extra margin is
# a hold uncertainty on their clock pins, which replaces the clock's own
# (8 ps hold, 30 ps setup, as the constraints set it) for paths captured
# there.
set class_margins [dict get {
    spgemm_slice {sram 34.0}
    spgemm       {sram 37.0 port 31.0}
} $level]

proc class_clock_pins {class} {
    set pins {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$class eq "sram" && [string match fakeram* $master]} {
            lappend pins [$inst findITerm clk]
        } elseif {$class eq "port" && [string match {u_ports.rd_*} [$inst getName]]
                  && [regexp {^(DFF|SDF)} $master]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    return $pins
}

proc set_class_hold_margins {} {
    foreach {class margin} $::class_margins {
        set pins {}
        foreach iterm [class_clock_pins $class] {
            lappend pins [sta::find_pin [iterm_name $iterm]]
        }
        set_clock_uncertainty -setup 30 $pins
        set_clock_uncertainty -hold [expr {8.0 + $margin - $::hold_margin}] $pins
        record grt_hold_margin_$class "$margin ps at [llength $pins] clock pins"
    }
}
set_class_hold_margins

# Hold is first repaired on the routes' parasitics read back as SPEF, with
# placement estimates for the nets that the repair changes. On the router's
# own estimates every move is routed again: the slice's 5,067 hold endpoints
# were still in the first iteration after 14 minutes, against one minute
# this way, with one buffer left for the second pass (run 41), and the top's
# repair took 2.5 hours (run 33).
set spef [file rootname $::env(FLOW_OUT)]_routes.spef
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
    file delete [file rootname $spef]_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# What the SPEF pass left is repaired on the routes themselves
estimate_parasitics -global_routing
record_slack grt_hold_first
repair_timing -hold -hold_margin $hold_margin

# The hold buffers load and lengthen nets that the first repair had left
# within their slew limit: run 33's top kept 61 pins over 320 ps at SS, the
# worst at 588 ps on a placement buffer in the band.
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_limit

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# The slew buffers and the routes made again around them left the top's hold
# at -63.7 ps at FF, on scan links inside a repeater (trial run 48). Hold is
# repaired once more on the final global routes, since the routed database's
# ECO stage cannot route its changes incrementally.
estimate_parasitics -global_routing
record_slack grt_before_last_hold
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The last hold buffers load nets again: run 49's top left this stage with 9
# pins over the slew limit at SS (a scan link from a repeater's flop at 383
# ps, clock gate inputs of a repeater), and sign-off read 7 pins over it,
# the worst at 358.7 ps. Slew is repaired once more on the final routes,
# which took run 51's top from 30 pins over the limit to 3, but its buffers
# on the staging SRAMs' address nets took hold at FF from -1.9 to -20.1 ps.
# Hold is therefore repaired once more after it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_limit
detailed_placement
global_route -end_incremental

# At the top, the band's free flops sit some twenty stages below the clock
# port, behind the delay chain that matches them to the slices' insertion,
# and the slices' pins and most gated branches sit on far fewer stages. The
# global routes read each stage about 1.5 ps slower than the placement
# estimate (every net reaches the clock layers through via stacks and runs
# at least a routing cell), so the free flops came 47 ps later on these
# routes than at the tree stage of run 56, and the slices and early gates
# stood up to 66 ps early. The gates and slice pins are therefore balanced
# again on the global routes, after the repairs: balanced before them (trial
# t6b), the gates moved 40 to 70 ps earlier by the stage's end. The port
# references chosen when the constraints were read stay, and the last hold
# pass below repairs what the delay buffers cost.
if {$level eq "spgemm"} {
    estimate_parasitics -global_routing
    report_branch_latencies clk $reports/grt_branches_before.rpt
    set ::clock_estimate global_routing
    global_route -start_incremental
    balance_clock_gates clk
    balance_slice_pins clk
    detailed_placement
    global_route -end_incremental
    set ::clock_estimate placement

    # The new buffers' nets stay marked as changed for the estimate of the
    # global routes, and the next repair then stops with EST-0104, as after
    # a first form of this balancing (run 44). Placement estimates clear
    # the mark.
    estimate_parasitics -placement
}

estimate_parasitics -global_routing
record_slack grt_before_final_hold
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
record_slack grt
if {$level eq "spgemm"} {
    report_branch_latencies clk $reports/grt_branches.rpt
}
record cells [llength [get_cells *]]

save_stage
