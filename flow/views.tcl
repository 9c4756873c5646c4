# ------------------------------------------------------------------------------
# views.tcl
# Slice abstract and one timing model a corner
# ------------------------------------------------------------------------------

source flow/common.tcl

set output $::env(FLOW_OUT)

if {[file extension $output] eq ".lef"} {
    read_db $::env(FLOW_IN)
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

# One corner a session, or the fast model takes the slow clock-to-output.
# The model carries no driving cell of the clock port, which the top's own
# tree replaces, so set_driving_cell is skipped while the constraints are read.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $::env(FLOW_IN)

# A routed database comes with its tree and its extracted parasitics. The
# model's clock tree paths give the top's tree builder the slice's insertion.
set spef [file rootname $::env(FLOW_IN)].spef
set ::clock_tree_built [expr {[file exists $spef] || [[block] findInst clkbuf_0_clk_regs] ne "NULL"}]

rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc [flow_sdc]
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

if {[file exists $spef]} {
    read_spef $spef
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}
write_timing_model -library_name spgemm_slice_[string tolower [file rootname [lindex [split [file tail $output] _] end]]] $output
