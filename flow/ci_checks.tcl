# Abeam-CAL checks of the placed design

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_OUT)/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Count and print a fault of one check
proc fault {check message} {
    global faults
    lappend faults $check
    puts "ci: FAIL $check: $message"
}

proc report_check {check} {
    global faults
    set found [llength [lsearch -all -exact $faults $check]]
    puts "ci: check $check: [expr {$found ? "FAIL, $found faults" : {pass}}]"
}

# Read an SDC file and fail on each warning
# A warning while an SDC is read most often means that a get_* query matched nothing,
# and the constraint that it fed was dropped without an error.
proc read_constraints {file {allowed {}}} {
    tee -quiet -variable messages [list read_sdc $file]
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code] && $code ni $allowed} {
            fault sdc "$file: $line"
        }
    }
}

# Read the functional constraints
read_constraints $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Find pins and ports by their full names, brackets and all
proc find_object {name} {
    set object [sta::find_pin $name]
    if {$object eq "NULL" || $object eq ""} {
        set object [sta::find_port $name]
    }
    return $object
}

proc has_timed_path {args} {
    expr {[llength [find_timing_paths {*}$args -path_delay max -group_path_count 1]] > 0}
}

# Check that every endpoint and port is timed
# check_setup also counts a pin whose only bound is a set_max_delay from a port without an
# input delay, so each pin that it lists is asked for a timed path before it fails.
# Scan inputs that have no driver until the chains are stitched are counted and passed.
tee -quiet -variable setup_report {check_setup -verbose}
set heading ""
set open_pins 0
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        puts "ci: check_setup: $heading"
        if {![regexp {unconstrained|input_delay|output_delay} $heading]} {
            fault unconstrained $heading
        }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![regexp {unconstrained|input_delay|output_delay} $heading]} {
        continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$pin_name eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_pins
            continue
        }
    }
    set object [find_object $name]
    set way [expr {[string match *input_delay* $heading] ? "-from" : "-to"}]
    if {$object ne "NULL" && $object ne "" && [has_timed_path $way $object]} {
        puts "ci: $name is timed by an exception alone"
        continue
    }
    fault unconstrained "$name has no timed path"
}
puts "ci: $open_pins scan inputs have no driver before stitching"
report_check unconstrained

# Read the shift constraints, only for what they match
# They are read over the functional ones, so their clocks replace the functional clocks (STA-9735).
read_constraints $::env(SHIFT_SDC) {STA-9735}
report_check sdc

# Check the SRAMs' placement
set core [$block getCoreArea]
set x_step [expr {round($macro_x_step * $dbu)}]
set y_step [expr {round($macro_y_step * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    puts [format "ci: macro %-28s %-6s %s at %.3f %.3f" $name [$inst getPlacementStatus] [$inst getOrient] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $macro_orientation} {
        fault macros "$name has orientation [$inst getOrient], not $macro_orientation"
    }
    if {$x % $x_step || $y % $y_step} {
        fault macros "$name is off the $macro_x_step by $macro_y_step um grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros "$name reaches outside the core"
    }
}
set planned [llength [concat {*}[dict values $macro_columns]]]
if {[llength $macros] != $planned} {
    fault macros "[llength $macros] macros placed, the columns hold $planned"
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault macros "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[catch {check_placement} message]} {
    fault macros "placement is not legal: $message"
}
report_check macros

# Check that every supply pin is on its supply net
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 20} {
                fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            } else {
                lappend faults supply
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault supply "the grid of $net is not in one piece: $message"
    }
}
report_check supply

if {[llength $faults]} {
    puts "ci: placed design FAILED with [llength $faults] faults"
    exit 1
}
puts "ci: placed design passed every check"
