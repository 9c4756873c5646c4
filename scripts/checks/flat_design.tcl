# ------------------------------------------------------------------------------
# flat_design.tcl
# Both levels linked flat in OpenSTA, one corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set work     $::env(CHECK_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc picoseconds {seconds} {
    return [format %.1f [expr {1e12 * $seconds}]]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's clock gates give the falling GCLK arc a condition that OpenSTA
# also applies to the default arc, so a gate held open would pass no rising
# edge. The condition is removed in a scratch copy of each SEQ file.
proc mended_copy {file} {
    global work
    set input [open $file]
    set text [read $input]
    close $input
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $work/[file tail $file]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}

foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty [mended_copy $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The SRAMs have a typical view only, which the SDC derates.
foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design spgemm

set slices [lsort [lmap cell [get_cells -filter "ref_name == spgemm_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
    error "[llength $slices] instances of spgemm_slice in the top, not 4"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each file is read with the hierarchy divider that its header gives, since
# an extracted flat layout may name nets with a slash in them.
proc read_parasitics {file args} {
    set header [open $file]
    set divider /
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

if {$::env(CHECK_TOP_SPEF) ne "none"} {
    read_parasitics $::env(CHECK_TOP_SPEF)
    foreach slice $slices {
        read_parasitics $::env(CHECK_SLICE_SPEF) -path $slice
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The tree is built, so clocks are propagated and the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
