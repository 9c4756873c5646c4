# ------------------------------------------------------------------------------
# common.tcl
# Libraries, constraints and layer settings of every stage
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(FLOW_LEVEL)
set reports  $::env(FLOW_REPORTS)

source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

array set level_settings {
    spgemm_slice,signal_layers {M2 M6}
    spgemm_slice,clock_layers  {M4 M6}
    spgemm_slice,macros        {fakeram_256x64}
    spgemm,signal_layers       {M2 M7}
    spgemm,clock_layers        {M4 M7}
    spgemm,macros              {fakeram_256x64 fakeram7_256x32}
}

proc setting {name} {
    global level level_settings
    return $level_settings($level,$name)
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Flavours that only the ECO stage's clock trim takes (flow/clock_vt.tcl).
# The Makefile names them for that stage and the stages and views after it,
# which load their libraries; the repairs there may not use them.
proc clock_vts {} {
    return [expr {[info exists ::env(FLOW_CLOCK_VT)] ? $::env(FLOW_CLOCK_VT) : ""}]
}

proc clock_vt_dont_use {} {
    set patterns {}
    foreach vt [clock_vts] {
        lappend patterns *_ASAP7_75t_[string map {VT ""} $vt]
    }
    return $patterns
}

# Their cells' LEF, into a database that was made without them
proc read_clock_vt_lefs {} {
    global platform
    foreach vt [clock_vts] {
        set name asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a
        if {[[ord::get_db] findLib $name] eq "NULL"} {
            read_lef $platform/lef/$name.lef
        }
    }
}

# Standard cells of every Vt in use, the SRAMs and, at the top, the slice view.
# WC is SS at 0.63 V and 100 C, TC is TT and BC is FF.
proc library_files {corner} {
    global platform level
    set process [dict get {WC SS TC TT BC FF} $corner]
    set files {}
    foreach vt [concat $::env(FLOW_VT) [clock_vts]] {
        set tag [string map {VT ""} $vt]
        # The platform holds the FF RVT SIMPLE library twice, as 211120 and
        # 250407, with the same content; reading both loads it twice. Each
        # stage reads the earliest file of each library.
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_*.lib.gz]] 0]
        }
        lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_*.lib]
    }
    foreach macro [setting macros] {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "spgemm"} {
        lappend files $::env(FLOW_SLICE)/spgemm_slice_[dict get {WC ss TC tt BC ff} $corner].lib
    }
    return $files
}

proc read_libraries {{corner WC}} {
    foreach file [library_files $corner] {
        read_liberty $file
    }
}

# ------------------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------------------

proc flow_sdc {} {
    global level
    return constraints/${level}_flow.sdc
}

proc set_parasitic_estimates {} {
    global platform
    source $platform/setRC.tcl
    # The clock tree runs on M5, which has far less resistance than the
    # platform's averaged clock wire.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]
}

# A netlist is linked against the LEFs of the cells, the SRAMs and, at the
# top, the slice abstract; a database carries its own.
proc read_netlist {netlist} {
    global platform level
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro [setting macros] {
        read_lef $platform/lef/$macro.lef
    }
    if {$level eq "spgemm"} {
        read_lef $::env(FLOW_SLICE)/spgemm_slice.lef
    }
    read_verilog $netlist
    link_design $level
}

proc load_stage {{corner WC}} {
    read_libraries $corner
    if {[file extension $::env(FLOW_IN)] eq ".v"} {
        read_netlist $::env(FLOW_IN)
    } else {
        read_db $::env(FLOW_IN)
        read_clock_vt_lefs
    }
    read_sdc [flow_sdc]
    set_dont_use [concat $::env(FLOW_DONT_USE) [clock_vt_dont_use]]
    if {[[block] getRows] ne ""} {
        set_parasitic_estimates
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)
}

# A figure for the run record, in one line the Makefile prints
proc record {name value} {
    puts "flow: $name $value"
}

# ------------------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc macro_instances {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
