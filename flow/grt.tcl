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

# The branches are not balanced again on the routes here. After a
# re-balancing on the routes (flow/clock_routes.tcl up to commit 2b6c2e2) had
# moved the top's branches from -64 to +42 ps early to -62 to +11 ps, the
# first repair stopped with EST-0104, inconsistent parasitics state (run 44).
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
