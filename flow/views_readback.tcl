# Abeam-CAL view read-back procedures

# Take an input from the environment, else the given path
proc view_input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_text {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "views: cannot read $path, it is missing or empty"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Print the faults and stop if there are any
proc stop_on_faults {faults what} {
    foreach fault $faults {
        puts "views: $what fault: $fault"
    }
    if {[llength $faults]} {
        error "views: [llength $faults] faults in $what"
    }
}

# Write figures as one key and value a line
proc write_figures {path figures} {
    file mkdir [file dirname $path]
    set file [open $path w]
    foreach {key value} $figures {
        puts $file [format "%-30s %s" $key $value]
    }
    close $file
}

# Read figures back, every line a key and a value
proc read_figures {path} {
    set figures {}
    foreach line [split [string trimright [read_text $path]] \n] {
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> key value]} {
            error "views: cannot read line '$line' of $path"
        }
        lappend figures $key $value
    }
    return $figures
}

proc figure {figures key path} {
    set value [lindex [lmap {name value} $figures { if {$name ne $key} continue; set value }] end]
    if {$value eq ""} {
        error "views: $path holds no $key"
    }
    return $value
}

# Sort bus bits by name, then by index from the MSB down
proc bit_order {bits} {
    lsort -command {apply {{a b} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($index_b eq "" ? -1 : $index_b) - ($index_a eq "" ? -1 : $index_a)}
    }}} $bits
}

# Read the pin file as {name direction edge layer x y} a pin, in the file's order
proc read_pin_file {path} {
    set pins {}
    foreach line [split [read_text $path] \n] {
        if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(input|output)\s+(west|north|east|south)\s+(M\d)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> name direction edge layer x y]} {
            error "views: cannot read line '$line' of $path"
        }
        lappend pins [list $name $direction $edge $layer $x $y]
    }
    if {![llength $pins]} {
        error "views: $path lists no pins"
    }
    return $pins
}

# Read the port table of the interface document, in its order: {edge {names} direction clock meaning} a row
# A name may carry a range ([15:0]), and a row may hold several names.
proc read_port_table {path} {
    set lines [split [read_text $path] \n]
    set start [lsearch -regexp $lines {^Ports\s*$}]
    if {$start < 0 || ![string match ---* [lindex $lines $start+1]]} {
        error "views: $path has no section Ports"
    }

    # Find the table's borders and its columns
    set borders {}
    for {set index [expr {$start + 2}]} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^=+( +=+)+\s*$} $line]} {
            lappend borders $index
        } elseif {[regexp {^(-{3,}|~{3,})\s*$} $line]} {
            break
        }
    }
    if {[llength $borders] != 3} {
        error "views: the port table of $path has no end"
    }
    set columns [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]
    set heading [lmap column $columns { string trim [string range [lindex $lines [lindex $borders 0]+1] {*}$column] }]
    if {[lrange $heading 0 3] ne {edge port dir clock}} {
        error "views: the port table of $path has the columns '$heading', not edge, port, dir, clock"
    }

    # Read the rows, a blank first column continuing the row above
    set rows {}
    for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
        set line [lindex $lines $index]
        if {[string trim $line] eq ""} {
            continue
        }
        set last [lindex $columns end]
        set cells [lmap column [lreplace $columns end end [list [lindex $last 0] end]] { string trim [string range $line {*}$column] }]
        lassign $cells edge port direction clock meaning
        if {$edge eq ""} {
            if {![llength $rows]} {
                error "views: cannot read line '$line' of the port table of $path"
            }
            lset rows end 4 "[lindex $rows end 4] $meaning"
            continue
        }
        set names [regexp -all -inline {``[^`]+``} $port]
        if {![llength $names] || $edge ni {west north east south} || $direction ni {in out} || $clock eq ""} {
            error "views: cannot read line '$line' of the port table of $path"
        }
        lappend rows [list $edge [lmap name $names { string trim $name ` }] $direction $clock $meaning]
    }
    return $rows
}

# Expand the table's ports bit by bit, in its order, and compare them with the bits of a view
# Gives {bits faults}, with {bit edge direction clock} for each bit. A name without a range takes the
# view's bits of that name, and "chain N on CLOCK" in the meaning moves bit N to that clock.
proc interface_bits {rows view_bits what} {
    set by_base {}
    foreach bit $view_bits {
        dict lappend by_base [regsub {\[\d+\]$} $bit {}] $bit
    }
    set bits {}
    set faults {}
    set covered {}
    foreach row $rows {
        lassign $row edge names direction clock meaning
        set moved {}
        foreach {match chain other} [regexp -all -inline {chain (\d+) on (\w+)} $meaning] {
            dict set moved $chain $other
        }
        foreach name $names {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
                set expected {}
                for {set index $high} {$index >= $low} {incr index -1} {
                    lappend expected "$base\[$index\]"
                }
            } elseif {[regexp {^\w+$} $name]} {
                set base $name
                set expected [expr {[dict exists $by_base $name] ? [bit_order [dict get $by_base $name]] : [list $name]}]
            } else {
                lappend faults "cannot read the port name $name of the interface table"
                continue
            }
            foreach bit $expected {
                if {$bit ni $view_bits} {
                    lappend faults "port $bit of the interface table is not in $what"
                    continue
                }
                set bit_clock $clock
                if {[regexp {\[(\d+)\]$} $bit -> index] && [dict exists $moved $index]} {
                    set bit_clock [dict get $moved $index]
                }
                lappend bits [list $bit $edge [dict get {in input out output} $direction] $bit_clock]
                lappend covered $bit
            }
        }
    }
    foreach bit $view_bits {
        if {$bit ni $covered} {
            lappend faults "pin $bit of $what is not in the interface table"
        }
    }
    return [list $bits $faults]
}

# Read the pins of a LEF macro from its text, as {name {direction use}}, and its SIZE
proc read_lef_pins {path macro} {
    set pins {}
    set size {}
    set in_macro 0
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp "^\\s*MACRO\\s+$macro\\s*$" $line]} {
            set in_macro 1
        } elseif {$in_macro && [regexp "^\\s*END\\s+$macro\\s*$" $line]} {
            set in_macro 0
        } elseif {$in_macro && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            set size [list $width $height]
        } elseif {$in_macro && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
            dict set pins $pin [list INPUT SIGNAL]
        } elseif {$in_macro && $pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $direction]
        } elseif {$in_macro && $pin ne "" && [regexp {^\s*USE\s+(\w+)\s*;} $line -> use]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $use]
        } elseif {$in_macro && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    if {![dict size $pins] || ![llength $size]} {
        error "views: $path holds no macro $macro with pins and a SIZE"
    }
    return [list $pins $size]
}

# Read the port budgets of a constraint file by running it on stand-in commands
# Gives a dict of clocks {name {period setup hold port}}, delays {{port clock min|max value reference} ...},
# drivers and loads by port, case values, derates, and the exceptions that name only ports. The budgets
# count from the mean clock arrival, which the constraints take from a proc outside the project that needs
# the routed clock tree, so a file outside the project is skipped and that proc answers "mean".
proc read_budgets {path ports} {
    set ::sdc_ports $ports
    set ::sdc_budgets [dict create clocks {} delays {} drivers {} loads {} cases {} derates {} exceptions {} skipped {}]
    set ::sdc_faults {}
    set sandbox [interp create -safe]
    foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
            set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
            set_false_path set_multicycle_path get_ports get_clocks get_cells get_pins get_lib_cells all_inputs
            all_outputs at_mean_arrival source} {
        $sandbox alias $command sdc_$command $sandbox
    }

    # Hand over the speed grade's core period
    # A safe interpreter has no environment, and the constraints read the period from it.
    if {[info exists ::env(CORE_PERIOD_PS)]} {
        $sandbox eval [list set ::env(CORE_PERIOD_PS) $::env(CORE_PERIOD_PS)]
    }

    set status [catch { $sandbox eval [read_text $path] } message]
    interp delete $sandbox
    if {$status} {
        error "views: cannot read the constraints $path: $message[expr {[llength $::sdc_faults] ? ", after: [join $::sdc_faults {, }]" : ""}]"
    }
    stop_on_faults $::sdc_faults "constraints $path"
    return $::sdc_budgets
}

proc sdc_source {sandbox path} {
    if {![string match [pwd]/* [file normalize $path]]} {
        dict lappend ::sdc_budgets skipped $path
        return
    }
    $sandbox eval [read_text $path]
}

proc sdc_glob {pattern names} {
    if {$pattern in $names} {
        return [list $pattern]
    }
    set escaped [string map {\[ \\\[ \] \\\]} $pattern]
    lmap name $names { if {![string match $escaped $name]} continue; set name }
}

proc sdc_get_ports {sandbox args} {
    set direction ""
    set patterns {}
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word eq "-filter"} {
            set args [lassign $args filter]
            if {![regexp {^direction == (input|output)$} $filter -> direction]} {
                error "get_ports: cannot read the filter '$filter'"
            }
        } else {
            lappend patterns {*}$word
        }
    }
    set found {}
    foreach pattern $patterns {
        set names [sdc_glob $pattern [dict keys $::sdc_ports]]
        if {![llength $names]} {
            lappend ::sdc_faults "get_ports $pattern names no port of the view"
        }
        foreach name $names {
            if {$direction eq "" || [dict get $::sdc_ports $name] eq $direction} {
                lappend found port:$name
            }
        }
    }
    return $found
}

proc sdc_all_inputs {sandbox args} {
    lmap {name direction} $::sdc_ports { if {$direction ne "input"} continue; string cat port: $name }
}

proc sdc_all_outputs {sandbox args} {
    lmap {name direction} $::sdc_ports { if {$direction ne "output"} continue; string cat port: $name }
}

proc sdc_get_clocks {sandbox args} {
    lmap name [concat {*}$args] { string cat clock: $name }
}

proc sdc_clock_name {object} {
    regsub {^clock:} $object {}
}

# Keep inner objects as names, since a block's view does not show them
proc sdc_get_cells {sandbox args} { list cell:[lindex $args end] }
proc sdc_get_pins {sandbox args} { list pin:[lindex $args end] }
proc sdc_get_lib_cells {sandbox args} { list lib_cell:[lindex $args end] }

proc sdc_at_mean_arrival {sandbox clock} {
    list -clock [lindex [sdc_get_clocks $sandbox $clock] 0] -reference_pin mean
}

# Flatten the lists of objects that lappend and list nest
proc sdc_flatten {objects} {
    set flat {}
    foreach object $objects {
        if {[llength $object] == 1 && [lindex $object 0] eq $object} {
            lappend flat $object
        } else {
            lappend flat {*}[sdc_flatten $object]
        }
    }
    return $flat
}

# Split a command's words into options with values, flags and objects
proc sdc_words {words with_value} {
    set options {}
    set objects {}
    while {[llength $words]} {
        set words [lassign $words word]
        if {$word in $with_value} {
            set words [lassign $words value]
            dict set options $word $value
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set options $word 1
        } else {
            lappend objects {*}[sdc_flatten $word]
        }
    }
    list $options $objects
}

proc sdc_ports_of {objects} {
    lmap object $objects { if {![string match port:* $object]} continue; string range $object 5 end }
}

proc sdc_create_clock {sandbox args} {
    lassign [sdc_words $args {-name -period -waveform}] options objects
    set ports [sdc_ports_of $objects]
    if {![dict exists $options -name] || ![dict exists $options -period] || [llength $ports] != 1} {
        error "create_clock: cannot read '$args'"
    }
    dict set ::sdc_budgets clocks [dict get $options -name] [list [expr {double([dict get $options -period])}] 0 0 [lindex $ports 0]]
}

proc sdc_set_clock_uncertainty {sandbox args} {
    lassign [sdc_words $args {}] options objects
    set value [lindex $objects 0]
    foreach object [lrange $objects 1 end] {
        set clock [sdc_clock_name $object]
        if {![dict exists $::sdc_budgets clocks $clock]} {
            error "set_clock_uncertainty: no clock $clock"
        }
        foreach {side index} {-setup 1 -hold 2} {
            if {[dict exists $options $side] || ![dict exists $options -setup] && ![dict exists $options -hold]} {
                dict set ::sdc_budgets clocks $clock [lreplace [dict get $::sdc_budgets clocks $clock] $index $index [expr {double($value)}]]
            }
        }
    }
}

proc sdc_current_design {sandbox args} {}
proc sdc_set_propagated_clock {sandbox args} {}

# Keep the derates that hold for the whole design
proc sdc_set_timing_derate {sandbox args} {
    lassign [sdc_words $args {}] options objects
    if {[llength $objects] != 1} {
        return
    }
    set kinds [lmap kind {cell net} { if {![dict exists $options -${kind}_delay]} continue; set kind }]
    foreach kind [expr {[llength $kinds] ? $kinds : {cell net}}] {
        foreach side {early late} {
            if {[dict exists $options -$side]} {
                dict set ::sdc_budgets derates ${kind}_$side [expr {double([lindex $objects 0])}]
            }
        }
    }
}

proc sdc_set_case_analysis {sandbox value objects} {
    foreach port [sdc_ports_of [sdc_flatten $objects]] {
        dict set ::sdc_budgets cases $port $value
    }
}

proc sdc_set_driving_cell {sandbox args} {
    lassign [sdc_words $args {-lib_cell -pin -library -from_pin -input_transition_rise -input_transition_fall}] options objects
    foreach port [sdc_ports_of $objects] {
        dict set ::sdc_budgets drivers $port [list [dict get $options -lib_cell] [dict get $options -pin]]
    }
}

proc sdc_set_load {sandbox args} {
    lassign [sdc_words $args {-pin_load -wire_load}] options objects
    set value [expr {[dict exists $options -pin_load] ? [dict get $options -pin_load] : [lindex $objects 0]}]
    foreach port [sdc_ports_of $objects] {
        dict set ::sdc_budgets loads $port [expr {double($value)}]
    }
}

proc sdc_delay {kind words} {
    lassign [sdc_words $words {-clock -reference_pin}] options objects
    set value [lindex $objects 0]
    set ports [sdc_ports_of [lrange $objects 1 end]]
    if {![string is double -strict $value] || ![dict exists $options -clock] || ![llength $ports]} {
        error "$kind: cannot read '$words'"
    }
    set reference [expr {[dict exists $options -reference_pin] ? [lindex [sdc_flatten [dict get $options -reference_pin]] 0] : "edge"}]
    set sides [expr {[dict exists $options -min] ? "min" : [dict exists $options -max] ? "max" : "min max"}]
    foreach port $ports {
        foreach side $sides {
            dict lappend ::sdc_budgets delays [list $port [sdc_clock_name [dict get $options -clock]] $side [expr {double($value)}] $reference]
        }
    }
}

proc sdc_set_input_delay {sandbox args} { sdc_delay set_input_delay $args }
proc sdc_set_output_delay {sandbox args} { sdc_delay set_output_delay $args }

# Keep an exception whose every end is a port, since a block's model can carry only those
# Each is {command flags from to value}, with the ports sorted.
proc sdc_exception {kind words} {
    lassign [sdc_words $words {-from -to -through}] options objects
    set ends {}
    set sides {}
    foreach option {-from -to -through} {
        set named [expr {[dict exists $options $option] ? [sdc_flatten [dict get $options $option]] : {}}]
        lappend ends {*}$named
        lappend sides [lsort [sdc_ports_of $named]]
    }
    if {![llength $ends] || [llength [sdc_ports_of $ends]] != [llength $ends]} {
        return
    }
    set flags [lsort [lmap {option value} $options { if {$option in {-from -to -through}} continue; set option }]]
    set value [expr {[llength $objects] ? double([lindex $objects 0]) : ""}]
    dict lappend ::sdc_budgets exceptions [list $kind $flags [lindex $sides 0] [lindex $sides 1] $value]
}

proc sdc_set_max_delay {sandbox args} { sdc_exception set_max_delay $args }
proc sdc_set_min_delay {sandbox args} { sdc_exception set_min_delay $args }
proc sdc_set_false_path {sandbox args} { sdc_exception set_false_path $args }
proc sdc_set_multicycle_path {sandbox args} { sdc_exception set_multicycle_path $args }

# Group the budgets by port: {port {clock {min value max value} reference}}
proc budgets_by_port {budgets} {
    set by_port {}
    foreach delay [dict get $budgets delays] {
        lassign $delay port clock side value reference
        if {[dict exists $by_port $port] && [lindex [dict get $by_port $port] 0] ne $clock} {
            error "views: port $port has budgets on both [lindex [dict get $by_port $port] 0] and $clock"
        }
        set sides [expr {[dict exists $by_port $port] ? [lindex [dict get $by_port $port] 1] : {}}]
        dict set sides $side $value
        dict set by_port $port [list $clock $sides $reference]
    }
    return $by_port
}
