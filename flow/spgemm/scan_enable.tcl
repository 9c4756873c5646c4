# ------------------------------------------------------------------------------
# scan_enable.tcl
# A net of its own for the slices' scan enable pins
# ------------------------------------------------------------------------------

# The scan enable drives every scan flop and clock gate of the top and the
# four slices' scan_en pins. On one net, repair buffered it as one tree,
# whose branch to slice 3 passed 40 buffers on the way to the top's own
# flops: 2,466 ps from the port's input buffer, where the slice view asks
# 3,304 ps of the shift period inside the slice and the tester takes 40%
# (trial e1 of runs/twelfth_pass.rst, setup -185.8 ps at SS). Ahead of
# repair, the slices' pins move to a net of their own, driven by a buffer
# beside the port's input buffer, so that their branch is one wire across
# the slice row and the top's own fanout keeps the rest of the tree.

proc split_scan_enable {} {
    set port_net [[[block] findBTerm scan_en] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "scan_en: expected the port's input buffer as the one load, found [llength $loads] loads"
    }
    set input_buffer [[lindex $loads 0] getInst]
    set root_net ""
    foreach iterm [$input_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }
    if {$root_net eq "" || $root_net eq "NULL"} {
        error "scan_en: the input buffer [$input_buffer getName] drives no net"
    }

    # The slices' pins, wherever the earlier repair put them in the tree
    set pins {}
    foreach slice [macro_instances spgemm_slice u_slice*] {
        set pin [$slice findITerm scan_en]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            error "scan_en: [$slice getName] has no connected scan_en pin"
        }
        lappend pins $pin
    }
    if {[llength $pins] != 4} {
        error "scan_en: expected four slice pins, found [llength $pins]"
    }

    set old_nets {}
    foreach pin $pins {
        lappend old_nets [$pin getNet]
    }

    set master [$input_buffer getMaster]
    set buffer [odb::dbInst_create [block] $master scan_en_slices_buffer]
    set net    [odb::dbNet_create [block] scan_en_slices]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $root_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lassign [$input_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # A buffer of the old tree that fed only slice pins is left with no
    # load: it goes, and so does each buffer above it that then has none.
    set removed 0
    foreach old $old_nets {
        set net $old
        while {$net ne $root_net} {
            set driver ""
            set load_count 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr load_count
                }
            }
            if {$load_count || [llength [$net getBTerms]] || $driver eq ""
                || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set input_net ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input_net eq "" || $input_net eq "NULL"} {
                break
            }
            set net $input_net
        }
    }
    return [list [llength $pins] $removed]
}
