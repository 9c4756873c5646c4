# ------------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells in each level and overall
# ------------------------------------------------------------------------------

# Usage: CHECK_SLICE_DB=DATABASE CHECK_TOP_DB=DATABASE
#        openroad -no_init -exit scripts/checks/slvt_share.tcl
source [file dirname [info script]]/common.tcl

set limit 28.0

# Cells are the standard cells that carry a signal: logic, flops, clock
# cells and tie cells. Macros, taps, fillers and decaps have no threshold
# voltage of their own and are left out.
proc count_cells {file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    set cells 0
    set slvt 0
    set slices 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "spgemm_slice"} {
            incr slices
        }
        if {[$master isBlock] || ![string match CORE* [$master getType]]} {
            continue
        }
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list [$block getName] $cells $slvt $slices]
}

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

lassign [count_cells [required_file CHECK_SLICE_DB]] slice_name slice_cells slice_slvt
lassign [count_cells [required_file CHECK_TOP_DB]] top_name top_cells top_slvt instances

if {$slice_name ne "spgemm_slice" || $top_name ne "spgemm" || $instances == 0} {
    result 0 "levels" "$slice_name, $top_name with $instances slices" "spgemm_slice, spgemm with slices"
    finish
}

foreach {name cells slvt} [list $slice_name $slice_cells $slice_slvt $top_name $top_cells $top_slvt] {
    set percent [share $slvt $cells]
    result [expr {$cells > 0 && $percent <= $limit}] "slvt share $name" [format "%.2f %%" $percent] "at most $limit % of $cells cells"
}

# The slice counts once for each of its instances in the top.
set all_cells [expr {$instances * $slice_cells + $top_cells}]
set all_slvt  [expr {$instances * $slice_slvt + $top_slvt}]
set percent [share $all_slvt $all_cells]
result [expr {$percent <= $limit}] "slvt share both levels" [format "%.2f %%" $percent] "at most $limit % of $all_cells cells, $instances slices"

finish
