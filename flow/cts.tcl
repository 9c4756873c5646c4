# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at both corners and legalization
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_pins.tcl
source flow/worst_paths.tcl
load_corners

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs' clock pins on a macro tree of their
# own and clock them far from the registers, so they are taken off the clock
# net here and hung on the register tree once it stands. At the top the
# slices' pins are held too, and get a spine of their own from the port.
set held [hold_macro_clock_pins fakeram*]
if {$level eq "spgemm"} {
    set slices [hold_slice_clock_pins]
}

# LVT buffers on M5 wires, the lowest resistance that the clock layers give.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L

estimate_parasitics -placement
hang_macro_clock_pins $held

set_propagated_clock [all_clocks]
if {$level eq "spgemm"} {
    build_slice_clock_spine clk $slices
    split_wide_leaves
    center_leaf_buffers
    balance_band_to_slices clk
} else {
    # Splitting the slice's wide tree nets too (at 40 um, a trial not kept)
    # raised its mean insertion by 41 ps at the tree stage of run 51's
    # placement, where moving the far tree buffers alone raised it by 18 ps
    # and cut the latest register's lead over the mean from 83 to 59 ps.
    split_wide_leaves 40.0 30.0 20.0
}
balance_clock_gates clk
balance_sram_pins clk $held
if {$level eq "spgemm"} {
    balance_clock_gates hclk
    balance_slice_pins clk
    balance_clock_root hclk clk
}
write_db [file rootname $::env(FLOW_OUT)]_tree.odb
estimate_parasitics -placement
read_sdc_after_tree
estimate_parasitics -placement
report_clock_latencies $reports/cts_latency.rpt
set macros [hold_list_with_slices $held]
report_macro_pin_arrivals $macros $reports/cts_macro_pins.rpt
record_slack tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Flat timing reads hold inside a block a few ps worse than the block alone,
# so hold keeps 8 ps beyond the uncertainty. Hold repair may not spend setup
# slack, because the reset input is both setup and hold critical.
# At the top, thousands of scan links and port inputs need hold delay, more
# than the repair's default buffer budget allows.
if {$level eq "spgemm"} {
    repair_timing -hold -hold_margin 4 -max_buffer_percent 60
} else {
    repair_timing -hold -hold_margin 8
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_latencies $reports/cts_latency_repaired.rpt
report_macro_pin_arrivals $macros $reports/cts_macro_pins_repaired.rpt
if {$level eq "spgemm"} {
    report_branch_latencies clk $reports/cts_branches.rpt
}
record_slack cts
record cells [llength [get_cells *]]

save_stage
