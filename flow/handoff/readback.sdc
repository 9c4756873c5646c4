# ------------------------------------------------------------------------------
# readback.sdc
# Port-to-register constraints for the timing model read-back
# ------------------------------------------------------------------------------

# No derate, uncertainty or driving cell, since the model is built without
# them. Every budget is zero, so a group's slack is the time that the block
# itself leaves of the period.
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

set_load 4 [all_outputs]

foreach {group clock direction patterns} $port_groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}
