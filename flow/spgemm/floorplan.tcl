# ------------------------------------------------------------------------------
# floorplan.tcl
# Top outline, slice row, staging SRAMs and tap cells
# ------------------------------------------------------------------------------

source flow/common.tcl
load_stage

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Four slices stand in a row along the north, with plain channels of about
# 10 um, over a band for the top's own logic. Slice origins keep to the M5
# track pitch, so every slice pin, mirrored or not, lands on a top track.
set edge       6.0
set channel    10.0
set band       64.0
set margin     2.16
set row_height 0.27
set track      0.048

set slices [macro_instances spgemm_slice u_slice*]
if {[llength $slices] != 4} {
    error "expected four slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set slice_pitch [expr {ceil(($slice_width + $channel) / $track) * $track}]
set die_width   [expr {2 * $edge + 3 * $slice_pitch + $slice_width}]
set slice_y     [expr {$margin + round(($band - $margin) / $row_height) * $row_height}]
set die_height  [expr {ceil(($slice_y + $slice_height + $edge) / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

record die_um        [format "%.3f x %.3f" $die_width $die_height]
record channel_um    [format %.3f [expr {$slice_pitch - $slice_width}]]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Slices 0 and 1 are placed R0 and slices 2 and 3 MY, so the floorplan is
# symmetric about the die's vertical center line.
set index 0
foreach slice $slices {
    set x [expr {$edge + $index * $slice_pitch}]
    $slice setOrient [expr {$index < 2 ? "R0" : "MY"}]
    $slice setLocation [dbu $x] [dbu $slice_y]
    $slice setPlacementStatus FIRM
    incr index
}

# ------------------------------------------------------------------------------
# Staging SRAMs
# ------------------------------------------------------------------------------

# The six staging SRAMs stand in the middle of the band in three pairs. The
# two SRAMs of a pair face each other across a shared pin channel, and the
# pairs abut back to back. The row ends 6 um under the slices.
set pin_channel 12.0
set entries  [macro_instances fakeram_256x64 *u_staging*u_entry_ram*]
set pointers [macro_instances fakeram7_256x32 *u_staging*u_pointer_ram*]
if {[llength $entries] != 4 || [llength $pointers] != 2} {
    error "expected four entry and two pointer SRAMs, found [llength $entries] and [llength $pointers]"
}
set pairs [list [lrange $entries 0 1] [lrange $entries 2 3] $pointers]

set row_width 0.0
foreach pair $pairs {
    foreach sram $pair {
        set row_width [expr {$row_width + [microns [[$sram getMaster] getWidth]]}]
    }
    set row_width [expr {$row_width + $pin_channel}]
}
set sram_height [microns [[[lindex $entries 0] getMaster] getHeight]]
set sram_y [expr {floor(($slice_y - $edge - $sram_height) / $track) * $track}]
set x [expr {round(($die_width - $row_width) / 2.0 / $track) * $track}]

foreach pair $pairs {
    lassign $pair west east
    $west setOrient MY
    $west setLocation [dbu $x] [dbu $sram_y]
    $west setPlacementStatus FIRM
    set x [expr {$x + [microns [[$west getMaster] getWidth]] + $pin_channel}]
    $east setOrient R0
    $east setLocation [dbu $x] [dbu $sram_y]
    $east setPlacementStatus FIRM
    set x [expr {$x + [microns [[$east getMaster] getWidth]]}]
}

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

# No cell stands above the band. Repair buffers in the channels had given a
# net from one channel to the next, which no horizontal layer can cross over
# a slice.
odb::dbBlockage_create [block] [dbu $margin] [dbu $slice_y] \
    [dbu [expr {$die_width - $margin}]] [dbu [expr {$die_height - $margin}]]

# The taps and end caps in the channels stand under the blockage, which no
# placement check allows, and serve no cell there.
set removed 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [lindex [$inst getLocation] 1] >= [dbu $slice_y]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
record channel_taps_removed $removed

save_stage
