# ------------------------------------------------------------------------------
# chip.tcl
# Top abstract and timing model read back in a wrapper
# ------------------------------------------------------------------------------

source flow/handoff/port_groups.tcl

set handoff $::env(HANDOFF)
set corner  $::env(READBACK_CORNER)
set work    $handoff/readback
set model   $handoff/spgemm_$corner.lib

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff/spgemm.lef
read_liberty $model

set cell [sta::find_liberty_cell spgemm]
if {$cell eq "NULL" || $cell eq ""} {
    error "$model holds no cell spgemm"
}

# ------------------------------------------------------------------------------
# Abstract pins against model ports
# ------------------------------------------------------------------------------

# The model lists the supplies as plain inputs without arcs, as the slice's
# models do, so they are left out on both sides.
set master [[ord::get_db] findMaster spgemm]
if {$master eq "NULL"} {
    error "$handoff/spgemm.lef holds no macro spgemm"
}
set lef_pins {}
set supplies {}
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    set name [$mterm getName]
    lappend lef_pins $name
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict set directions $base $direction
        dict lappend bits $base $bit
    } else {
        dict set directions $name $direction
        dict set bits $name {}
    }
}

set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend model_pins [[$members next] bus_name]
        }
        $members finish
    } elseif {![$port is_pwr_gnd] && [$port bus_name] ni $supplies} {
        lappend model_pins [$port bus_name]
    }
}
$ports finish

set only_lef   [lmap pin $lef_pins { if {$pin in $model_pins} continue; set pin }]
set only_model [lmap pin $model_pins { if {$pin in $lef_pins} continue; set pin }]
puts "readback $corner pins: abstract [llength $lef_pins], model [llength $model_pins]"
if {[llength $only_lef] || [llength $only_model]} {
    error "pins differ: abstract only [lrange $only_lef 0 9], model only [lrange $only_model 0 9]"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

file mkdir $work
set wrapper $work/spgemm_chip.v
set file [open $wrapper w]
puts $file "// Written by flow/handoff/chip.tcl from $handoff/spgemm.lef"
set names [lsort [dict keys $directions]]
puts $file "module spgemm_chip ([join $names {, }]);"
foreach name $names {
    set range ""
    if {[llength [dict get $bits $name]]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  spgemm u_engine ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design spgemm_chip
read_sdc flow/handoff/readback.sdc

# ------------------------------------------------------------------------------
# Comparison with the routed netlist
# ------------------------------------------------------------------------------

# Input checks of the model are the netlist's own margins, so the two agree
# to the rounding of the Liberty values. Clock-to-output tables leave out the
# port net's own capacitance, so an output reads early by that capacitance
# times the driver's slope: at most 0.28 fF times 3.4 ps/fF (run 47, SS),
# under 1 ps. The model keeps the latest clock-to-output delay only, so
# output hold is listed and not compared.
array set tolerance {in 0.1 out 1.0}

set reference [dict create]
set file [open $work/reference_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line group check value
    dict set reference $group,$check $value
}
close $file

set group_direction [dict create]
foreach {group clock direction patterns} $port_groups {
    dict set group_direction $group $direction
}

set failures 0
puts [format "%-9s %-6s %12s %12s %9s  %s" group check "netlist ps" "model ps" "diff ps" result]
foreach line [port_group_slacks] {
    lassign $line group check value
    set direction [dict get $group_direction $group]
    if {![dict exists $reference $group,$check]} {
        puts [format "%-9s %-6s %12s %12s %9s  %s" $group $check - $value - "FAIL no reference figure"]
        incr failures
        continue
    }
    set expected [dict get $reference $group,$check]
    if {$expected eq "none" || $value eq "none"} {
        set result [expr {$expected eq $value ? "pass" : "FAIL path on one side only"}]
        set diff -
    } else {
        set diff [format %.2f [expr {$value - $expected}]]
        if {$direction eq "out" && $check eq "hold"} {
            set result "info (latest arrival only)"
        } elseif {abs($diff) <= $tolerance($direction)} {
            set result "pass (within $tolerance($direction) ps)"
        } else {
            set result "FAIL (beyond $tolerance($direction) ps)"
        }
    }
    if {[string match FAIL* $result]} {
        incr failures
    }
    puts [format "%-9s %-6s %12s %12s %9s  %s" $group $check $expected $value $diff $result]
}

puts "readback $corner timing failures $failures"
if {$failures} {
    exit 1
}
