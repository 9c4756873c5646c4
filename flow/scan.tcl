# ------------------------------------------------------------------------------
# scan.tcl
# Swap of plain flops for their scan twins
# ------------------------------------------------------------------------------

source flow/common.tcl
load_stage

set db         [ord::get_db]
set scan_net   [[[block] findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops that stay plain
# ------------------------------------------------------------------------------

# Reset synchronizers hold flops with an asynchronous reset, and their other
# stages share the same instance, so every flop beside an asynchronous one
# stays plain. Clock-crossing synchronizers are found by name.
set plain_parents {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
        set name [$inst getName]
        if {[string first . $name] > 0} {
            lappend plain_parents [string range $name 0 [string last . $name]]
        }
    }
}
set plain_parents [lsort -unique $plain_parents]

proc stays_plain {name} {
    global plain_parents
    if {[string match *sync* $name]} {
        return 1
    }
    foreach parent $plain_parents {
        if {[string first $parent $name] == 0} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFH has the same polarity as DFFHQN (QN is the inverse of the selected
# input) but two more pins, so each flop is made again under its own name.
# The scan input loops back from the flop's own output until the chains are
# stitched after global placement.
set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[stays_plain $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set clock_net  [[$inst findITerm CLK] getNet]
    set data_net   [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create [block] $twin $name]
    [$scan findITerm CLK] connect $clock_net
    [$scan findITerm D]   connect $data_net
    [$scan findITerm QN]  connect $output_net
    [$scan findITerm SE]  connect $scan_net
    [$scan findITerm SI]  connect $output_net
    incr swapped
}
connect_supplies

record scan_flops  $swapped
record plain_flops [llength $kept]
set report [open $reports/scan_plain_flops.txt w]
puts $report [join $kept \n]
close $report

save_stage
