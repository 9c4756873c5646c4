# ------------------------------------------------------------------------------
# final.tcl
# Extraction, sign-off style reports and final views
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_pins.tcl
load_corners 1

set base [file rootname $::env(FLOW_OUT)]

# A tie net that kept a scan output's name when the chain took the port would
# give the port a second driver in the written netlist, so it is renamed.
foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set name [string map {[ _ ] ""} [$bterm getName]]_tie
        $net rename $name
        record renamed_net $name
    }
}

# Clock delay buffers of runs 32 to 35 took their names from the escaped
# instance name of their pin, so a backslash stood inside a plain name, which
# a SPEF reader refuses. Such names lose the backslash.
foreach object [concat [[block] getNets] [[block] getInsts]] {
    set name [$object getName]
    if {[string match {clk*delay_*\\*} $name]} {
        $object rename [string map {\\ ""} $name]
    }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database is written before extraction, because the extractor reorders
# the routed wires and drops the router's patches (31,013 layout markers in
# one 20 um box of a slice saved after extraction, none before).
write_def $base.def
write_verilog $base.v
save_stage

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both scenes read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef_after_tree $base.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latencies $reports/final_latency.rpt
if {$level eq "spgemm"} {
    report_branch_latencies clk $reports/final_branches.rpt
}
report_design_area > $reports/final_area.rpt
record_slack final

set core_area [expr {[microns [[[block] getCoreArea] dx]] * [microns [[[block] getCoreArea] dy]]}]
set used_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
record cells       $cells
record utilization [format %.3f [expr {$used_area / $core_area}]]

