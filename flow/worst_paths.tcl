# ------------------------------------------------------------------------------
# worst_paths.tcl
# Worst setup paths, one per register bus
# ------------------------------------------------------------------------------

# A bus name without its bit indices and the register suffix of synthesis
proc bus_of {name} {
    regsub {\$_\w+$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

# Writes the worst path of each endpoint bus: slack, logic depth (cells
# between the launching register or port and the endpoint) and the cells.
proc report_worst_buses {file count} {
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
    set seen {}
    set out [open $file w]
    puts $out [format "%-9s %-5s %-60s %-60s %s" slack depth startpoint endpoint cells]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set bus [bus_of $endpoint]
        if {[dict exists $seen $bus]} {
            continue
        }
        dict set seen $bus 1
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend cells [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        set startpoint [get_full_name [get_property $path startpoint]]
        set depth [expr {max([llength $cells] - 1, 0)}]
        puts $out [format "%-9.1f %-5d %-60s %-60s %s" [get_property $path slack] $depth \
            [bus_of $startpoint] $bus [join [lrange $cells 1 end] " "]]
        if {[dict size $seen] >= $count} {
            break
        }
    }
    close $out
}
