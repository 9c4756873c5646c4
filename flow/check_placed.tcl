# ------------------------------------------------------------------------------
# check_placed.tcl
# Constraint, macro and supply checks of a placed level
# ------------------------------------------------------------------------------

source flow/common.tcl
read_libraries
read_db $::env(FLOW_IN)

set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Object queries fail when they match nothing, unless asked to be quiet, so
# that every constraint of the mode must name something in the design. Each
# session reads one mode, since constraints of a second would add to the first.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ${command}_matching
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list COMMAND_matching {*}$args]]
        if {$found eq "" && "-quiet" ni $args} {
            fail "[info script]: COMMAND $args matches nothing"
        }
        return $found
    }]
}

# In shift, test mode holds every clock gate's test enable high, and OpenSTA
# then passes no clock edge through the gate, so the registers behind gates
# read as unclocked. Sign-off times them, so shift is held here only to
# constraints that match.
foreach mode $::env(FLOW_MODES) {
    set sdc constraints/${level}_${mode}.sdc
    read_sdc $sdc
    if {$mode eq "shift"} {
        puts "constraints of $mode read"
        continue
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    if {[string trim $text] ne ""} {
        fail "$sdc: check_setup reports\n[join [lrange [split $text \n] 0 20] \n]"
    }
    puts "constraints of $mode read"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [[ord::get_db] getTech]
set grid_step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [[block] getCoreArea]

set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_step || $y % $grid_step} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies and placement
# ------------------------------------------------------------------------------

set floating 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

if {$failures ne ""} {
    puts "placed checks: [llength $failures] failed"
    exit 1
}
puts "placed checks: passed"
set stamp [open $::env(FLOW_OUT) w]
puts $stamp ok
close $stamp
