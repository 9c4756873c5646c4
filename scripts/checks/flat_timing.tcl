# ------------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold slack across both levels
# ------------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

set scene   "$mode $corner"
set reports $::env(CHECK_REPORTS)
set period  [get_property [get_clocks clk] period]
file mkdir $reports

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    result [expr {$worst >= 0}] "${check}_wns $scene" "[picoseconds $worst] ps" "at least 0"
    result [expr {$total >= 0}] "${check}_tns $scene" "[picoseconds $total] ps" "0"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Worst slack of the paths that the options select, or none
proc worst_slack {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        return none
    }
    set worst [[lindex $ends 0] slack]
    foreach end $ends {
        set worst [expr {min($worst, [$end slack])}]
    }
    return $worst
}

proc slack_text {slack} {
    return [expr {$slack eq "none" ? "none" : [picoseconds $slack]}]
}

set slack_file [open $reports/port_slack_${mode}_$corner.txt w]
set selections {}

# Slice groups
# Each group is {label budget patterns mode value unit}, from the slice's
# sign-off configuration. A group must have a path in the mode that its budget
# serves.
foreach group $::env(CHECK_PORT_GROUPS) {
    lassign $group label budget patterns needed value unit
    set budget_ps [format %g [expr {$unit eq "ns" ? 1000.0 * $value : $value * $period / 100.0}]]
    set pins {}
    foreach slice $slices {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $slice/$pattern]
        }
    }
    if {$pins eq ""} {
        result 0 "port $label $scene" "no pins" "budget $budget"
        foreach check {setup hold} {
            puts $slack_file "slice $label $mode $corner $check 0 $budget_ps none $patterns"
        }
        continue
    }
    lappend selections "slice $label" [list -through $pins]
    foreach {check side} {setup max hold min} {
        set worst [worst_slack $side -through $pins]
        puts $slack_file "slice $label $mode $corner $check [llength $pins] $budget_ps [slack_text $worst] $patterns"
        if {$worst eq "none"} {
            result [expr {$mode ne $needed ? "info" : 0}] "port $label $check $scene" "no path" "budget $budget"
            continue
        }
        result [expr {$worst >= 0}] "port $label $check $scene" "[picoseconds $worst] ps" "budget $budget"
    }
}

# Top groups
# The budgets are read back from the constraints as applied, largest -max
# delay of each port.
write_sdc -no_timestamp $work/applied.sdc
set port_budget [dict create]
set applied [open $work/applied.sdc]
while {[gets $applied line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^\}]+)\}\]$} $line -> direction delay ports]} {
        foreach port $ports {
            if {![dict exists $port_budget $port] || [dict get $port_budget $port] < $delay} {
                dict set port_budget $port $delay
            }
        }
    }
}
close $applied

set top_groups {
    memory_read_in      {mem_rd_valid mem_rd_data[*] mem_rd_tag[*]}
    memory_read_out     {mem_rd_ready}
    memory_write_in     {mem_wr_ready}
    memory_write_out    {mem_wr_valid mem_wr_data[*]}
    memory_request_in   {mem_req_ready}
    memory_request_out  {mem_req_valid mem_req_write mem_req_addr[*] mem_req_len[*] mem_req_tag[*]}
    ahb_in              {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]}
    ahb_out             {ahb_rdata[*] ahb_readyout ahb_resp}
    irq_out             {irq}
    scan_in             {scan_in[*]}
    scan_out            {scan_out[*]}
    scan_enable_in      {scan_en}
}
foreach {label patterns} $top_groups {
    set ports [get_ports -quiet $patterns]
    set delays [lsort -real [lmap port $ports {
        if {![dict exists $port_budget [get_full_name $port]]} continue
        dict get $port_budget [get_full_name $port]
    }]]
    set delays [lmap delay $delays {format %g $delay}]
    if {$delays eq ""} {
        set budget_ps none
    } elseif {[lindex $delays 0] == [lindex $delays end]} {
        set budget_ps [lindex $delays 0]
    } else {
        set budget_ps [lindex $delays 0]..[lindex $delays end]
    }
    set side_option [expr {[string match *_in $label] ? "-from" : "-to"}]
    if {$ports ne ""} {
        lappend selections "top $label" [list $side_option $ports]
    }
    foreach {check side binding} {setup max SS hold min FF} {
        set worst none
        if {$ports ne ""} {
            set worst [worst_slack $side $side_option $ports]
        }
        puts $slack_file "top $label $mode $corner $check [llength $ports] $budget_ps [slack_text $worst] $patterns"
        if {$corner eq $binding} {
            set value [expr {$worst eq "none" ? "no path" : "[picoseconds $worst] ps"}]
            result info "top $label $check $scene" $value "budget $budget_ps ps"
        }
    }
}
close $slack_file

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

proc owner {pin} {
    set name [get_full_name $pin]
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return top
}

# A slice pin is found by the name of the net inside the slice, which the
# slice netlist takes from the port, or else among the hierarchical pins on
# the net outside. An assign in the slice netlist can leave the port's net
# with another name.
proc boundary_pin {inside outside slice direction} {
    set net [get_nets -quiet -of_objects $inside]
    if {$net ne "" && [get_pins -quiet [get_full_name $net]] ne ""} {
        return "[get_full_name $net] ($direction)"
    }
    if {[owner $outside] eq "top"} {
        if {[$outside is_top_level_port]} {
            set outer [get_nets -quiet [get_full_name $outside]]
        } else {
            set outer [get_nets -quiet -of_objects $outside]
        }
        foreach pin [expr {$outer eq "" ? "" : [get_pins -quiet -of_objects $outer]}] {
            if {[$pin is_hierarchical] && [string match $slice/* [get_full_name $pin]]} {
                return "[get_full_name $pin] ($direction)"
            }
        }
    }
    return "$slice pin not found ($direction)"
}

# Rows of cells aligned in columns, r or l for each column
proc columns {rows sides} {
    set widths [lmap cell [lindex $rows 0] {string length $cell}]
    foreach row $rows {
        set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set lines {}
    foreach row $rows {
        set cells [lmap cell $row width $widths side $sides {
            format [expr {$side eq "r" ? "%*s" : "%-*s"}] $width $cell
        }]
        lappend lines [string trimright [join $cells "  "]]
    }
    return [join $lines \n]
}

# Slice pins that the data part of a path passes through, in order
proc slice_pins {end} {
    set path [$end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set crossed {}
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
        set leaving [owner $from]
        set entering [owner $to]
        if {$leaving eq $entering} {
            continue
        }
        if {$leaving ne "top"} {
            lappend crossed [boundary_pin $from $to $leaving out]
        }
        if {$entering ne "top"} {
            lappend crossed [boundary_pin $to $from $entering in]
        }
    }
    return $crossed
}

# report_path_end takes the format, fields and digits that the option parser
# of report_checks leaves behind.
set report_options {-format full -fields {input_pins hierarchical_pins slew capacitance fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0

proc write_path {report end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set crossed [slice_pins $end]
    set line "Slice pins: [expr {$crossed eq "" ? "none" : [join $crossed {, }]}]"
    set at [string first \n $text [string first "Path Type:" $text]]
    set text [string replace $text $at $at "\n$line\n"]
    puts $report $text
}

foreach {check side binding} {setup max SS hold min FF} {
    if {$corner ne $binding} {
        continue
    }
    set report [open $reports/${mode}_${corner}_$check.rpt w]
    puts $report "Worst $check paths of each path group, $mode at $corner, five per group\n"
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        write_path $report $end
    }

    puts $report "Worst $check path of each port group, $mode at $corner\n"
    foreach {group selection} $selections {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
        if {$ends ne ""} {
            puts $report "Port group: $group"
            write_path $report [lindex $ends 0]
        }
    }
    close $report
}

# ------------------------------------------------------------------------------
# Hold endpoints
# ------------------------------------------------------------------------------

# A start or end is named by its port, with bus bits folded, or by the first
# module instance (u_*) on the register's hierarchical name.
proc place {pin} {
    if {[$pin is_top_level_port]} {
        return "port [regsub -all {\[\d+\]} [get_full_name $pin] {[*]}]"
    }
    set slice [owner $pin]
    set name [get_full_name [$pin instance]]
    if {$slice ne "top"} {
        set name [string range $name [string length $slice/] end]
    }
    set parts {}
    foreach part [split $name .] {
        lappend parts $part
        if {[string match u_* $part]} {
            return [expr {$slice eq "top" ? "" : "$slice/"}][join $parts .]
        }
    }
    return $slice
}

if {$corner eq "FF"} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set rows [list [list "Slack ps" Endpoint Startpoint "Slice pins"]]
    set summary [dict create]
    foreach end $ends {
        set slack [$end slack]
        if {$slack >= 0} {
            continue
        }
        set start [[[$end path] start_path] pin]
        set crossed [slice_pins $end]
        set through [lsort -unique [lmap pin $crossed {regsub -all {\[\d+\]} [lindex $pin 0] {[*]}}]]
        lappend rows [list [picoseconds $slack] [get_full_name [$end pin]] [get_full_name $start] \
            [expr {$crossed eq "" ? "none" : [join $crossed {, }]}]]
        set key [list [place $start] [place [$end pin]] [expr {$through eq "" ? "none" : [join $through {, }]}]]
        lassign [expr {[dict exists $summary $key] ? [dict get $summary $key] : {0 0 0}}] count worst total
        dict set summary $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }

    set groups [list [list Endpoints "Worst ps" "Total ps" Start End "Slice pins"]]
    foreach {key figures} [lsort -stride 2 -index {1 1} -real $summary] {
        lassign $figures count worst total
        lappend groups [list $count [picoseconds $worst] [picoseconds $total] {*}$key]
    }
    set report [open $reports/${mode}_${corner}_hold_endpoints.rpt w]
    puts $report "Endpoints with negative hold slack, $mode at $corner: [expr {[llength $rows] - 1}]\n"
    puts $report [columns $groups {r r r l l l}]
    puts $report ""
    puts $report [columns $rows {r l l l}]
    close $report
    result info "hold_endpoints $scene" [expr {[llength $rows] - 1}] "below 0 ps"
}

finish
