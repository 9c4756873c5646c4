# ------------------------------------------------------------------------------
# port_groups.tcl
# Top port groups and their worst slack
# ------------------------------------------------------------------------------

# Groups without an exception in the constraints the model is built from
set port_groups {
    mem_in   clk  in  {mem_rd_valid mem_rd_data[*] mem_rd_tag[*] mem_wr_ready mem_req_ready}
    mem_out  clk  out {mem_rd_ready mem_wr_valid mem_wr_data[*] mem_req_valid mem_req_write mem_req_addr[*] mem_req_len[*] mem_req_tag[*]}
    ahb_in   hclk in  {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]}
    ahb_out  hclk out {ahb_rdata[*] ahb_readyout ahb_resp irq}
    scan_in  clk  in  {scan_in[*]}
    scan_out clk  out {scan_out[*]}
}

# Worst setup and hold slack of each group in ps, one line each:
# group check slack (or "none" without a path)
proc port_group_slacks {} {
    global port_groups
    set lines {}
    foreach {group clock direction patterns} $port_groups {
        set ports [get_ports $patterns]
        foreach {check side} {setup max hold min} {
            if {$direction eq "in"} {
                set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
            }
            set worst ""
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne ""} {
                set worst [format %.2f $worst]
            } else {
                set worst none
            }
            lappend lines [list $group $check $worst]
        }
    }
    return $lines
}
