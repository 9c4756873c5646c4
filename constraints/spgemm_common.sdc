# ------------------------------------------------------------------------------
# spgemm_common.sdc
# Top margins, drive, load and scan controls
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
# Scan controls
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Port budgets count from the register nearest the clock's mean arrival.
# Sign-off reads one corner a session and takes at_mean_arrival there. The
# flow loads both corners, where one register seldom stands at both means:
# at the top's global routing of run 45 the register nearest both stood 41 ps
# before the mean at FF, so hold repair gave each memory read input that much
# more delay than sign-off asks for, and setup at SS could not spare it. With
# several corners loaded, inputs therefore count from a register at the fast
# corner's mean (their hold binds there) that the slow corner clocks no
# earlier than its own mean, and outputs from one at the slow corner's mean
# (their setup binds there) that the fast corner clocks no earlier than its
# own mean. Each budget is then exact where it binds and no looser than
# sign-off's at the other corner.
proc port_references {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2} {
        set words [at_mean_arrival $clock]
        return [dict create input $words output $words]
    }
    lassign [lsort -real -stride 2 -index 1 $means] fast fast_mean slow slow_mean
    set ranked [dict create input {} output {}]
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $fast] || ![dict exists $rising $name $slow]} continue
        set off_fast [expr {[dict get $rising $name $fast] - $fast_mean}]
        set off_slow [expr {[dict get $rising $name $slow] - $slow_mean}]
        set label [sta::get_full_name $pin]
        if {$off_slow >= 0} {
            dict lappend ranked input [list [expr {abs($off_fast) + 0.1 * $off_slow}] $label $pin]
        }
        if {$off_fast >= 0} {
            dict lappend ranked output [list [expr {abs($off_slow) + 0.1 * $off_fast}] $label $pin]
        }
    }
    set found {}
    foreach side {input output} {
        if {![llength [dict get $ranked $side]]} {
            dict set found $side [at_mean_arrival $clock]
            continue
        }
        set pin [lindex [lsort -real -index 0 [lsort -index 1 [dict get $ranked $side]]] 0 2]
        dict set found $side [list -clock $name -reference_pin $pin]
    }
    return $found
}

set core_refs   [port_references clk]
set fabric_refs [port_references hclk]
set core_in    [dict get $core_refs input]
set core_out   [dict get $core_refs output]
set fabric_in  [dict get $fabric_refs input]
set fabric_out [dict get $fabric_refs output]

# The scan controls change only at the tester's 10 ns shift period, so in
# every mode their outside share is 40% of that period.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_in -max 4000 $scan_controls
set_input_delay {*}$core_in -min 0 $scan_controls
