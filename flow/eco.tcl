# ------------------------------------------------------------------------------
# eco.tcl
# Slack of the routed database with extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
load_corners 1

# The extractor reorders the routed wires and drops the router's patches, so
# extraction runs in a session of its own (flow/extract.tcl), and this one
# reads its SPEF and never extracts.
set routed_spef $reports/eco_routed.spef
exec env FLOW_IN=$::env(FLOW_IN) FLOW_SPEF=$routed_spef [info nameofexecutable] -no_init -exit \
    -threads [thread_count] flow/extract.tcl >& $reports/eco_extract.log
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
record_slack routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup under 8 ps or any hold miss on the extracted parasitics would call for
# a repair round here; sign-off's extraction read the slice's reset paths
# 7.3 ps slower than the flow's (run 30). No repair runs on a routed database
# with this build of the tools (run 34): in the global router's incremental
# mode the repair estimates changed nets from global routes, which a routed
# database lacks (RSZ-0074); after a fresh global route some nets' routes
# reach only one of their pins (RSZ-0074 again); and with neither, the global
# router's database callback crashes on the first resized cell (signal 11 in
# GlobalRouter::addDirtyNet). The stage therefore records the routed slack and
# passes the database on unchanged, and a miss stays for sign-off to list.
set setup_short [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 8e-12}]
set hold_miss  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0 || [sta::worst_slack_scene [sta::find_scene slow] min] < 0}]
record eco_needed [expr {$setup_short || $hold_miss}]
record eco_repaired 0
file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
