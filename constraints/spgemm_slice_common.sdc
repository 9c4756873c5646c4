# ------------------------------------------------------------------------------
# spgemm_slice_common.sdc
# Slice margins, drive, load and scan controls
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock margins and variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The scan controls change only at the tester's 10 ns shift period, so in
# every mode their outside share is 40% of that period.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4000 $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
