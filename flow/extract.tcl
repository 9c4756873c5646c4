# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, written as SPEF, in a session of its own
# ------------------------------------------------------------------------------

# Usage: FLOW_IN=DB FLOW_SPEF=OUT openroad -exit flow/extract.tcl
# The extractor reorders the routed wires and drops the router's patches, so
# the session that extracts never writes the database.
source flow/common.tcl
read_db $::env(FLOW_IN)
# The kit has one set of extraction rules, so both scenes read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
