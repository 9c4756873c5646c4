# ------------------------------------------------------------------------------
# fill.tcl
# Filler and decap cells of every Vt in use
# ------------------------------------------------------------------------------

# Each Vt in use needs fillers of its own implant, the clock trim's flavours
# too (DPL-0050, no fillers found for SLVTN, without them).
proc place_fillers {} {
    set fillers {}
    foreach vt [concat $::env(FLOW_VT) [clock_vts]] {
        set tag [string map {VT ""} $vt]
        lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag \
            DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
    }
    filler_placement $fillers
}
