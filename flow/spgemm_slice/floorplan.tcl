# ------------------------------------------------------------------------------
# floorplan.tcl
# Slice outline, SRAM columns and tap cells
# ------------------------------------------------------------------------------

source flow/common.tcl
load_stage

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The core is sized for the final database at 54% utilization from the content
# of the last routed slice, cells, taps and macros as the utilization check
# counts them (run 46: 17,674.0 um2). Sized from synthesis with a growth
# factor of 1.27 for scan, tree and repair, runs 41 and 46 came to 54.2% and
# 53.37%.
set utilization    0.54
set routed_content 17674.0
set row_height  0.27
set site_width  0.054
set margin      1.08
set column      4
# SRAMs of a column stand this far apart, a multiple of the M4 track pitch so
# that their pins stay on tracks. Abutting SRAMs left the router's wire on the
# lowest read data pin too close to the SRAM below (run 30, M4 spacing).
set sram_gap    0.960

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set sram_master [[lindex [macro_instances fakeram_256x64 *u_ram_a*] 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set core_area  [expr {$routed_content / $utilization}]

# The core keeps the planned 86:229 outline, and is never shorter than the
# SRAM columns with 30 um below them.
set height [expr {max(sqrt($core_area / (86.0 / 229.0)), $column * $sram_height + ($column - 1) * $sram_gap + 30.0)}]
set width  [expr {$core_area / $height}]

# Rows are counted so that the core top lies on the M4 track grid, with the
# SRAM pins on tracks. The die width keeps the M5 tracks symmetric about the
# vertical center line, so the pin plan holds in a mirrored instance.
set rows [expr {int(ceil(($height / $row_height + 4) / 8.0)) * 8 - 4}]
set die_height [expr {($rows + 8) * $row_height}]
set die_width  [expr {ceil(($width + 2 * $margin - 0.024) / 0.096) * 0.096 + 0.024}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

record cell_area_um2  [format %.1f $cell_area]
record macro_area_um2 [format %.1f $macro_area]
record die_um         [format "%.3f x %.3f" $die_width $die_height]

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Set A stands against the west edge, mirrored so that its pins face east, and
# set B against the east edge with its pins facing west. Both columns hang
# from the core top, their SRAMs a gap apart, leaving the strip between them
# to the sort datapath.
set core [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

proc place_column {instances x orientation} {
    global core_top sram_height sram_gap
    set y [expr {$core_top + $sram_gap}]
    foreach inst $instances {
        set y [expr {$y - $sram_gap - $sram_height}]
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
}

set set_a [macro_instances fakeram_256x64 *u_ram_a*]
set set_b [macro_instances fakeram_256x64 *u_ram_b*]
if {[llength $set_a] != $column || [llength $set_b] != $column} {
    error "expected $column SRAMs in each set, found [llength $set_a] and [llength $set_b]"
}
place_column $set_a $core_left MY
place_column $set_b [expr {$core_right - $sram_width}] R0

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

save_stage
