# ------------------------------------------------------------------------------
# abut_sram.tcl
# A placed slice with one SRAM of set A moved up against the SRAM above it
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=IN ALTERED_DB=OUT openroad -exit tests/checks/abut_sram.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *u_ram_a* [$inst getName]]} {
        lappend column $inst
    }
}
set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $column]
set upper [lindex $column 0]
set lower [lindex $column 1]
set lift [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
if {$lift <= 0} {
    error "the second SRAM of set A already abuts the first"
}
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y + $lift}]
$lower setPlacementStatus FIRM
puts "moved [$lower getName] up by [expr {double($lift) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(ALTERED_DB)
