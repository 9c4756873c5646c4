# ------------------------------------------------------------------------------
# scan_chains.tcl
# Top scan chains with an hclk to clk lockup latch
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/stitch.tcl
source flow/spgemm/check_chains.tcl
source flow/spgemm/slice_resets.tcl
source flow/spgemm/clock_gates.tcl
source flow/spgemm/scan_enable.tcl
load_stage

record slice_reset_registers [split_slice_resets]
record low_vt_clock_gates [fast_clock_gates]

set chain_count 4
set clocks      [register_clocks]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# hclk flops lead the order, so only the chain that holds them changes clock,
# once. Bands of 2.7 um gave about half the link length of 10 um bands here.
set ordered [scan_flops_in_order 2.7]
set flops {}
foreach clock {hclk clk} {
    foreach inst $ordered {
        set name [$inst getName]
        if {[dict exists $clocks $name] && [dict get $clocks $name] eq $clock} {
            lappend flops $inst
        }
    }
}
if {[llength $flops] != [llength $ordered]} {
    error "[expr {[llength $ordered] - [llength $flops]}] scan flops are on neither hclk nor clk alone"
}

# stitch_chains splits the order into these equal runs
set total [llength $flops]
set runs  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain * $total / $chain_count}]
    set end   [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend runs [lrange $flops $start $end]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [lindex $runs $chain end]
    if {[synchronizer_stage $last $clocks]} {
        error "chain $chain would end on synchronizer stage [$last getName]"
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set lengths [stitch_chains $flops $chain_count 0]

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

# DLLx1 is transparent while its clock is low. On the launching flop's clock
# it passes the shifted bit half a cycle late, so the clk flop after it holds
# against any skew between the two trees.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set latch_width  [$latch_master getWidth]
set latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run [lindex $runs $chain]
    foreach launch [lrange $run 0 end-1] capture [lrange $run 1 end] {
        set launch_clock  [dict get $clocks [$launch getName]]
        set capture_clock [dict get $clocks [$capture getName]]
        if {$launch_clock eq $capture_clock} {
            continue
        }

        set name      scan_lockup_[llength $latches]
        set latch     [odb::dbInst_create [block] $latch_master $name]
        set latch_out [odb::dbNet_create [block] ${name}_q]
        set scan_input [$capture findITerm SI]
        set link       [$scan_input getNet]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D]   connect $link
        [$latch findITerm Q]   connect $latch_out
        $scan_input disconnect
        $scan_input connect $latch_out

        # Halfway along the link, on the nearest row and site
        lassign [$launch getLocation] launch_x launch_y
        lassign [$capture getLocation] capture_x capture_y
        set x [expr {($launch_x + $capture_x) / 2}]
        set y [expr {($launch_y + $capture_y) / 2}]
        set nearest ""
        foreach row [[block] getRows] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x > [$box xMax] - $latch_width} {
                continue
            }
            set distance [expr {abs([$box yMin] - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $row
                set nearest_distance $distance
            }
        }
        set box  [$nearest getBBox]
        set site [[$nearest getSite] getWidth]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set y [$box yMin]
        $latch setOrient [$nearest getOrient]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED

        lappend latches [list $name $chain $launch_clock $capture_clock [microns $x] [microns $y]]
    }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

lassign [build_scan_enable_trees] slice_pins sinks removed tree_buffers levels
record scan_enable_slice_pins      $slice_pins
record scan_enable_top_pins        $sinks
record scan_enable_buffers_removed $removed
record scan_enable_tree            "$tree_buffers buffers in $levels levels"
connect_supplies

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# The chains are traced again from their ports, as the check of a later stage would.
set results [check_scan_chains 0 $chain_count]

set crossings 0
foreach result $results {
    incr crossings [lindex $result 2]
}
record scan_chains         [join $lengths ,]
record scan_crossings      $crossings
record scan_lockup_latches [llength $latches]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc pin_location {name} {
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %10s %11s %8s %8s %10s  %-48s %s" \
    chain flops latches crossings inversions "in (um)" "out (um)" "links (um)" "first flop" "last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $results $chain] length latch_count crossing_count inversions first last
    set run [lindex $runs $chain]
    set links 0.0
    foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
        set links [expr {$links + [distance [$from getLocation] [$to getLocation]]}]
    }
    set in  [distance [pin_location "scan_in\[$chain\]"] [[lindex $run 0] getLocation]]
    set out [distance [[lindex $run end] getLocation] [pin_location "scan_out\[$chain\]"]]
    puts $report [format "%-6d %6d %8d %10d %11d %8.1f %8.1f %10.1f  %-48s %s" \
        $chain $length $latch_count $crossing_count $inversions $in $out $links $first $last]
}
puts $report ""
puts $report [format "%-14s %6s %-6s %-6s %9s %9s" latch chain from to "x (um)" "y (um)"]
foreach latch $latches {
    puts $report [format "%-14s %6d %-6s %-6s %9.3f %9.3f" {*}$latch]
}
close $report

save_stage
