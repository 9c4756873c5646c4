# ------------------------------------------------------------------------------
# eco.tcl
# Place of the repair round on the routed database
# ------------------------------------------------------------------------------

# No repair runs on a routed database with this build of the tools (runs 29
# and 34): in the global router's incremental mode the repair estimates the
# nets that it changes from global routes, which a routed database lacks
# (RSZ-0074); after a fresh global route some nets' routes reach only one of
# their pins (RSZ-0074 again); and with neither, the global router's database
# callback crashes on the first resized cell (signal 11 in
# GlobalRouter::addDirtyNet). The stage therefore passes the database on
# unchanged; the final stage extracts and reports the routed slack, and a miss
# stays for sign-off to list.
source flow/common.tcl
record eco_repaired 0
file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
