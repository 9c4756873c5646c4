# ------------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by placed location
# ------------------------------------------------------------------------------

# Scan flops of one clock domain, ordered along a serpentine of horizontal
# bands so that each link is short.
proc scan_flops_in_order {band} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A fresh net for the scan output port. The tie cell that held the port low
# goes once nothing else reads it.
proc free_output_net {port index} {
    set bterm [[block] findBTerm $port]
    set old [$bterm getNet]
    set net [odb::dbNet_create [block] "scan_out_chain_$index"]
    $bterm disconnect
    $bterm connect $net

    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    return $net
}

# Chains split the ordered flops into equal runs. Chain c runs from
# scan_in[first + c] to scan_out[first + c]. The last flop's output net is
# moved onto the scan output port.
proc stitch_chains {flops count first} {
    set total  [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end   [expr {($chain + 1) * $total / $count - 1}]
        set port  [expr {$first + $chain}]

        set previous [[[block] findBTerm "scan_in\[$port\]"] getNet]
        foreach inst [lrange $flops $start $end] {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set out_net [free_output_net "scan_out\[$port\]" $port]
        set last_output [[lindex $flops $end] findITerm QN]
        set last_net [$last_output getNet]
        if {[llength [$last_net getBTerms]] == 0 && [llength [$last_net getITerms]] == 1} {
            $last_output disconnect
            $last_output connect $out_net
            odb::dbNet_destroy $last_net
        } else {
            # The last flop also drives logic, so a buffer takes its output to the port.
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
            [$buffer findITerm A] connect $last_net
            [$buffer findITerm Y] connect $out_net
            lassign [[lindex $flops $end] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        lappend lengths [expr {$end - $start + 1}]
    }
    connect_supplies
    return $lengths
}
