# ------------------------------------------------------------------------------
# spgemm_ports.sdc
# Top functional port budgets
# ------------------------------------------------------------------------------

# Memory channels
set memory_inputs  [get_ports {mem_rd_valid mem_rd_data[*] mem_rd_tag[*] mem_wr_ready mem_req_ready}]
set memory_outputs [get_ports {mem_rd_ready mem_wr_valid mem_wr_data[*] mem_req_valid mem_req_write mem_req_addr[*] mem_req_len[*] mem_req_tag[*]}]
set_input_delay  {*}$core_in -max 650 $memory_inputs
set_input_delay  {*}$core_in -min 0   $memory_inputs
set_output_delay {*}$core_out -max 650 $memory_outputs
set_output_delay {*}$core_out -min 0   $memory_outputs

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay  {*}$fabric_in -max 900 $ahb_inputs
set_input_delay  {*}$fabric_in -min 0   $ahb_inputs
set_output_delay {*}$fabric_out -max 900 $ahb_outputs
set_output_delay {*}$fabric_out -min 0   $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_out -max 1000 [get_ports irq]
set_output_delay {*}$fabric_out -min 0    [get_ports irq]
