# Abeam-CAL clock-gated flop share

source signoff/scripts/kit.tcl
set limit $::env(GATED_MIN_PCT)
puts "clock-gating: read [read_netlist]"

# Trace a clock net back through buffers and inverters to what drives it
proc clock_root {net} {
    global roots
    set name [get_full_name $net]
    if {[info exists roots($name)]} {
        return $roots($name)
    }
    # Mark the net before tracing on, so that a loop of inverters ends here
    set roots($name) "a loop"
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] == 1 && [llength $ports] == 0} {
        set cell [get_cells -of_objects $drivers]
        set lib_cell [get_lib_cells -of_objects $cell]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[get_property $lib_cell is_clock_gate]} {
            set root gate
        } elseif {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) && [llength $inputs] == 1
                  && [llength [get_nets -quiet -of_objects $inputs]] == 1} {
            set root [clock_root [get_nets -of_objects $inputs]]
        } else {
            set root "cell [get_property $lib_cell name]"
        }
    } elseif {[llength $drivers] == 0 && [llength $ports] == 1} {
        set root "port [get_full_name $ports]"
    } else {
        set root "no single driver"
    }
    set roots($name) $root
    return $root
}

# Sort the flops by the root of their clock
# A flop is any sequential cell that is neither a clock gate nor an SRAM.
set flops 0
set gated 0
set ungated [dict create]
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || ![get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]
        || [get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
        continue
    }
    incr flops
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    set nets [get_nets -quiet -of_objects $clock_pins]
    if {[llength $clock_pins] != 1 || [llength $nets] != 1} {
        set root "no clock"
    } else {
        set root [clock_root $nets]
    }
    if {$root eq "gate"} {
        incr gated
        continue
    }
    set unit top
    regexp {^([^.]+)\.} [get_name $cell] -> unit
    dict lappend ungated "$root, $unit" [get_name $cell]
}
if {$flops == 0} {
    error "clock-gating: the netlist has no flops"
}

# List the flops that no gate reaches, by clock root and unit
puts [format "clock-gating: %d flops, %d behind a clock gate, %d not" $flops $gated [expr {$flops - $gated}]]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [dict map {key names} $ungated { llength $names }]] {
    puts [format "clock-gating: %6d not gated on %s, such as %s" $count $group [lindex [dict get $ungated $group] 0]]
}

# Compare with the target
set percent [expr {100.0 * $gated / $flops}]
puts [format "clock-gating: %.1f%% of flops are behind a clock gate, target at least %s%%" $percent $limit]
if {$percent < $limit} {
    puts [format "clock-gating: FAIL, %.1f%% is below the target of %s%%" $percent $limit]
    exit 1
}
puts "clock-gating: PASS"
