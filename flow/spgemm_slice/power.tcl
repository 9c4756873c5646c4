# ------------------------------------------------------------------------------
# power.tcl
# Slice power grid with M6 supply pins
# ------------------------------------------------------------------------------

source flow/common.tcl
load_stage

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# Each strap pair (VDD, VSS) is set symmetric about the core's middle, so the
# M6 supply pins are the same in a mirrored instance.
set core        [[block] getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

proc centered_offset {extent pitch width spacing} {
    set pair  [expr {2 * $width + $spacing}]
    set count [expr {int(floor(($extent - $pair) / $pitch)) + 1}]
    return [expr {($extent - ($count - 1) * $pitch - $pair) / 2.0}]
}

set m5_width 0.12
set m5_space 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_space 0.096
set m6_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_space -pitch $m5_pitch \
    -offset [centered_offset $core_width $m5_pitch $m5_width $m5_space]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_space -pitch $m6_pitch \
    -offset [centered_offset $core_height $m6_pitch $m6_width $m6_space]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supply pins run on M4 under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [setting macros] -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
