# ------------------------------------------------------------------------------
# made_up_db.tcl
# Small database from a netlist, for the check tests
# ------------------------------------------------------------------------------

# Usage: NETLIST=FILE TOP=MODULE LEFS="..." UTILIZATION=PERCENT OUT=FILE
#        [PLACE="instance x y orientation ..."] openroad -no_init -exit made_up_db.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

initialize_floorplan -utilization $::env(UTILIZATION) -aspect_ratio 1 -core_space 1 -site asap7sc7p5t

# Macros are placed where the test says, in microns from the die origin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(PLACE)]} {
    foreach {name x y orientation} $::env(PLACE) {
        set inst [$block findInst $name]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(OUT)
