# ------------------------------------------------------------------------------
# eco_wires.tcl
# Small routed case for the ECO stage's wire check
# ------------------------------------------------------------------------------

# Usage: MODE=trial_inside|trial_before WORK=DIR openroad -no_init -exit eco_wires.tcl
# A hold cell is tried on one net and taken out again, and kept on another.
# With the trial inside the global router's incremental mode, the first net
# loses its wire although it ends unchanged, and the check must fail.
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../../flow/eco_wires.tcl

# ------------------------------------------------------------------------------
# Routed case
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz]] 0]

set netlist $::env(WORK)/eco_case.v
set file [open $netlist w]
puts $file "module eco_case ();"
for {set index 0} {$index < 12} {incr index} {
    puts $file "  INVx1_ASAP7_75t_R u$index (.A(n[expr {($index + 11) % 12}]), .Y(n$index));"
}
puts $file "  BUFx2_ASAP7_75t_R side (.A(n3), .Y(s0));"
puts $file "  INVx1_ASAP7_75t_R side_load (.A(s0), .Y(s1));"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design eco_case

initialize_floorplan -die_area {0 0 30 30} -core_area {2 2 28 28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 1000}]
foreach inst [$block getInsts] {
    $inst setLocation $x [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr x 700
}
detailed_placement
set_routing_layers -signal M2-M5
global_route
detailed_route -verbose 0

# Points of each routed net's wire
proc wire_points {} {
    set points {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set path {}
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lappend path [$decoder getPoint]
            }
        }
        dict set points [$net getName] $path
    }
    return $points
}
set routed [wire_points]
set before [wired_nets]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc trial {} {
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins u7/A] \
        -buffer_name trial -net_name trial_net]
    remove_buffers [get_full_name $buffer]
}

if {$::env(MODE) eq "trial_before"} {
    trial
}
global_route -start_incremental
if {$::env(MODE) eq "trial_inside"} {
    trial
}
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins u2/A] -buffer_name hold -net_name hold_net
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
global_route -end_incremental -allow_congestion
set changed [list n1 [[[[$block findInst u2] findITerm A] getNet] getName]]
puts "info  changed nets: $changed"

if {[catch {lost_wires $before $changed} message]} {
    puts "FAIL  $message"
    exit 1
}
puts "pass  only changed nets lost their wires"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

detailed_route -verbose 0
set now [wire_points]
set kept 0
dict for {name path} $routed {
    if {$name in $changed} {
        continue
    }
    if {[dict get $now $name] ne $path} {
        puts "FAIL  route of unchanged net $name changed"
        exit 1
    }
    incr kept
}
puts "pass  $kept unchanged routes kept, [llength $changed] nets routed again"
exit 0
