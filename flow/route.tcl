# ------------------------------------------------------------------------------
# route.tcl
# Detailed routing and filler cells
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/fill.tcl
load_corners 1

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]
# The last few violations of a slice run stayed from the 20th to the 64th
# iteration, so the router stops at 24.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 24 -drc_report_iter_step 10 -verbose 1

if {[repair_antennas]} {
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 24 -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt
write_db [file rootname $::env(FLOW_OUT)]_unfilled.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

place_fillers
connect_supplies
check_placement -verbose

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
record drc_count $drc_count

save_stage
