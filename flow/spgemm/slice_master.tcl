# ------------------------------------------------------------------------------
# slice_master.tcl
# Slice master brought to the final abstract
# ------------------------------------------------------------------------------

source flow/common.tcl

# The top is placed on the slice's early abstract, which is written before
# the ECO stage's clock trim puts SLVT cells into the slice. The database's
# slice master therefore lacks the SLVT implant obstructions of the final
# abstract, and sign-off compares the two (run 57). The master takes each
# obstruction of the final abstract that it lacks. Pins and size are left
# as they are, so that sign-off still sees any other difference.
read_db $::env(FLOW_IN)

set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster spgemm_slice]
set dbu [$tech getDbUnitsPerMicron]
set present {}
foreach box [$master getObstructions] {
    lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set lef $::env(FLOW_SLICE)/spgemm_slice.lef
set file [open $lef]
set obstructions 0
set added 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
    } elseif {!$obstructions} {
        continue
    } elseif {[regexp {^\s*END\s*$} $line]} {
        break
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        set box [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
        if {$box ni $present} {
            odb::dbBox_create $master [$tech findLayer $layer] {*}[lrange $box 1 end]
            lappend present $box
            incr added
        }
    } else {
        error "unread line in the obstructions of $lef: $line"
    }
}
close $file
if {!$obstructions} {
    error "no obstructions in $lef"
}

record slice_obstructions_added $added
save_stage
