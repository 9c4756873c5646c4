# ------------------------------------------------------------------------------
# utilization.tcl
# Slice utilization over cells, taps and macros
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=DATABASE openroad -no_init -exit scripts/checks/utilization.tcl
source [file dirname [info script]]/common.tcl

read_db [required_file CHECK_DB]
set block [ord::get_db_block]

# 54% with the tolerance that the Riom-SpGEMM Specification derives in its
# floorplan section
set target    54.0
set tolerance 1.0

# ------------------------------------------------------------------------------
# Used area
# ------------------------------------------------------------------------------

# Fillers and decaps (class CORE SPACER) are left out. Logic cells, tie cells,
# taps and macros count.
set units [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
    result 0 "core area of [$block getName]" 0 "above 0"
    finish
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * $used / $core_area}]
result info "used area [$block getName]" [format "%.1f um2" $used] ""
result info "core area [$block getName]" [format "%.1f um2" $core_area] ""
set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
result [expr {$utilization >= $low && $utilization <= $high}] "utilization [$block getName]" \
    [format "%.2f %%" $utilization] "$low to $high %"
finish
