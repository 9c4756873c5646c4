# ------------------------------------------------------------------------------
# abstract.tcl
# Top LEF abstract for the chip
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FLOW_IN)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
