# ------------------------------------------------------------------------------
# spgemm_common.sdc
# Top margins, drive, load and port budgets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock margins and variation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Memory channels
set memory_inputs  [get_ports {mem_rd_valid mem_rd_data[*] mem_rd_tag[*] mem_wr_ready mem_req_ready}]
set memory_outputs [get_ports {mem_rd_ready mem_wr_valid mem_wr_data[*] mem_req_valid mem_req_write mem_req_addr[*] mem_req_len[*] mem_req_tag[*]}]
set_input_delay  {*}$core -max 650 $memory_inputs
set_input_delay  {*}$core -min 0   $memory_inputs
set_output_delay {*}$core -max 650 $memory_outputs
set_output_delay {*}$core -min 0   $memory_outputs

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay  {*}$fabric -max 900 $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

# Interrupt
set_output_delay {*}$fabric -max 1000 [get_ports irq]
set_output_delay {*}$fabric -min 0    [get_ports irq]

# Scan
set scan_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs
