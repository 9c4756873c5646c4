# ------------------------------------------------------------------------------
# netlists.tcl
# Hand-off netlist linked against the hand-off views
# ------------------------------------------------------------------------------

source flow/common.tcl

# FLOW_SLICE points at the hand-off folder, so the top links its slices to
# the hand-off abstract and model.
set handoff $::env(HANDOFF)
read_libraries TC

# The ECO stage's clock trim leaves cells of the clock Vt in the netlist, whose
# LEF the stages read from their databases.
set ::env(FLOW_VT) [concat $::env(FLOW_VT) [clock_vts]]
read_netlist $handoff/$level.v

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Fillers, taps and decaps have supply pins only and no timing view.
set failures 0
set cells 0
set macros 0
set physical 0
set no_view {}
set slices {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        incr physical
        continue
    }
    if {[$master isBlock]} {
        incr macros
    } else {
        incr cells
    }
    if {[$master getName] eq "spgemm_slice"} {
        lappend slices [$inst getName]
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        dict incr no_view [$master getName]
    }
}
puts "readback $level netlist: $cells standard cells, $macros macros, $physical physical only"
if {[dict size $no_view]} {
    puts "readback $level FAIL cells without a timing view: $no_view"
    incr failures
}
if {$level eq "spgemm" && [lsort $slices] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    puts "readback $level FAIL slice instances: [lsort $slices]"
    incr failures
}

# ------------------------------------------------------------------------------
# Ports against the abstract
# ------------------------------------------------------------------------------

set file [open $handoff/$level.lef]
set lef_pins {}
set name ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s+PIN (\S+)} $line -> name]} {
        continue
    }
    if {$name ne "" && [regexp {^\s+USE (\S+)} $line -> use]} {
        if {$use eq "SIGNAL" || $use eq "CLOCK"} {
            lappend lef_pins $name
        }
        set name ""
    }
}
close $file

set ports {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set only_netlist [lmap port $ports { if {$port in $lef_pins} continue; set port }]
set only_lef [lmap pin $lef_pins { if {$pin in $ports} continue; set pin }]
puts "readback $level ports: netlist [llength $ports], abstract [llength $lef_pins]"
if {[llength $only_netlist] || [llength $only_lef]} {
    puts "readback $level FAIL ports differ: netlist only [lrange $only_netlist 0 9], abstract only [lrange $only_lef 0 9]"
    incr failures
}

# ------------------------------------------------------------------------------
# Parasitics and constraints at TT
# ------------------------------------------------------------------------------

# Drivers without a load (clock tree load cells, unused SRAM read bits,
# unread inputs) have no parasitics, so only a partly annotated net fails.
read_spef $handoff/${level}_tt.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
}
puts "readback $level parasitics: $unannotated drivers without parasitics, $partial partly annotated"
if {$partial} {
    puts "readback $level FAIL $partial drivers partly annotated"
    incr failures
}

read_sdc $handoff/${level}_func_tt.sdc
puts "readback $level clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts [format "readback $level func TT: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts "readback $level netlist failures $failures"
if {$failures} {
    exit 1
}
