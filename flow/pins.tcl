# Abeam-CAL pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Expand a bus MSB first
proc bus_bits {name} {
    set bits {}
    set pattern [format {^%s\[([0-9]+)\]$} $name]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        return [list $name]
    }
    lmap bit [lsort -integer -decreasing -index 0 $bits] { lindex $bit 1 }
}

# Order the west edge north to south: lane 0, lane 1, then the strobes
set west_order {
    rx0_i rx0_q cx0_i cx0_q
    rx1_i rx1_q cx1_i cx1_q
    rx_valid rx_first rx_chirp cx_valid cx_first cx_chirp
}
set west_pins {}
foreach name $west_order {
    lappend west_pins {*}[bus_bits $name]
}

# Spread the west pins evenly, first pin at the north end
set top [expr {$die_height - $pin_corner_space}]
set step [expr {($die_height - 2 * $pin_corner_space) / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
    set y [expr {$top - $index * $step}]
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    incr index
}
puts "pins: [llength $west_pins] on the west edge, [format %.3f $step] um apart"

# Keep the fabric side on the north edge and the core controls and scan on the south edge
set north_pins [concat hclk hresetn [bus_bits ahb_hsel] [bus_bits ahb_haddr] [bus_bits ahb_htrans] [bus_bits ahb_hwrite] \
    [bus_bits ahb_hsize] [bus_bits ahb_hwdata] [bus_bits ahb_hready] [bus_bits ahb_hrdata] \
    [bus_bits ahb_hreadyout] [bus_bits ahb_hresp] irq]
set south_pins [concat clk rst_n pn_chip pn_strobe scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]

# Put the north and south pins where release 1.0 has them
# Integration keeps release 1.0's pin file, so the pins are read from it
# rather than placed again from the netlist.
set kept {}
set file [open $pin_file_kept]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 6} {
        error "pins: unparsed line in $pin_file_kept: $line"
    }
    lassign $line name direction edge layer x y
    if {$edge in {north south}} {
        dict set kept $name [list $edge $layer $x $y]
    }
}
close $file
foreach {edge pins} [list north $north_pins south $south_pins] {
    foreach pin $pins {
        if {![dict exists $kept $pin] || [lindex [dict get $kept $pin] 0] ne $edge} {
            error "pins: $pin is not on the $edge edge of $pin_file_kept"
        }
        lassign [dict get $kept $pin] edge layer x y
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}
if {[dict size $kept] != [llength $north_pins] + [llength $south_pins]} {
    error "pins: $pin_file_kept has [dict size $kept] north and south pins, the design [expr {[llength $north_pins] + [llength $south_pins]}]"
}
puts "pins: [llength $north_pins] on the north edge and [llength $south_pins] on the south edge, as in $pin_file_kept"

# Check that every port has a side
set sided [concat $west_pins $north_pins $south_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
        error "pins: port [$bterm getName] has no edge"
    }
}

