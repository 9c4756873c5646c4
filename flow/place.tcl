# ------------------------------------------------------------------------------
# place.tcl
# Timing repair and legalization after global placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/worst_paths.tcl
load_stage

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_worst_buses $reports/place_worst_paths.txt 10

set core_area [expr {[microns [[[block] getCoreArea] dx]] * [microns [[[block] getCoreArea] dy]]}]
set cells 0
set used_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
record wns_ps       [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
record tns_ps       [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record hold_ps      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
record cells        $cells
record used_area_um2 [format %.1f $used_area]
record utilization  [format %.3f [expr {$used_area / $core_area}]]

save_stage
