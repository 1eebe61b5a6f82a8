# Abeam-CAL routing of a metal-only ECO

source flow/settings.tcl
source flow/libraries.tcl
source flow/eco_nets.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Read the patched layout
# The stage starts from DEF, so that a patch made in OpenROAD, which cannot read the layout tool's
# database, serves as well.
read_def $::env(ECO_PATCHED_DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports [file dirname $::env(ECO_ROUTED_DEF)]
set summary $reports/eco_route_summary.txt
file delete $summary $::env(ECO_ROUTED_DEF)

# Find the listed nets
set eco_nets {}
set missing {}
foreach name [read_net_names $::env(ECO_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing $name
    } elseif {[$net isSpecial]} {
        error "eco_route: $name is a special net, which this stage does not route"
    } else {
        lappend eco_nets $net
    }
}
if {[llength $missing]} {
    error "eco_route: [llength $missing] listed nets are not in $::env(ECO_PATCHED_DEF): [join [lrange $missing 0 9] { }]"
}
if {![llength $eco_nets]} {
    error "eco_route: $::env(ECO_NETS) lists no net"
}
puts "eco_route: [llength $eco_nets] nets to route"

# Clear their old wires
set cleared 0
set listed {}
foreach net $eco_nets {
    dict set listed $net 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}

# Hold every other routed net
# Each becomes a special net whose shapes are special wires, because the router moves the wires of
# ordinary nets to make way, FIXED and dont_touch ones too.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $listed $net]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    lappend held $net
}
puts "eco_route: [llength $held] nets held with $held_shapes shapes, $cleared listed nets had wires left"

# Route the listed nets
# Global overflow is accepted, since the detailed route's violations decide.
set start [clock milliseconds]
global_route -allow_congestion -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -verbose 1 -output_drc $reports/eco_route_drc.rpt
set violations [detailed_route_num_drvs]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "eco_route: %d violations after detailed routing on %s threads, %.1f s" $violations $::env(ROUTE_THREADS) $seconds]

# Check the whole layout afresh
detailed_route -check_only -output_drc $reports/eco_route_check.rpt
set all_violations [detailed_route_num_drvs]
puts "eco_route: $all_violations violations on the whole layout"
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]

# Count the held shapes again
set kept 0
foreach net $held {
    foreach special [$net getSWires] {
        incr kept [llength [$special getWires]]
    }
}
if {$kept != $held_shapes} {
    error "eco_route: the held nets have $kept shapes after routing, $held_shapes before"
}

# Check the listed nets
set unrouted {}
set open {}
set single 0
foreach net $eco_nets {
    lassign [pin_pieces $net] pins pieces
    if {$pins < 2} {
        incr single
    } elseif {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } elseif {$pieces > 1} {
        lappend open "[$net getName] ($pins pins on $pieces pieces)"
    }
}
set routed [expr {[llength $eco_nets] - $single - [llength $unrouted] - [llength $open]}]
puts "eco_route: $routed listed nets routed and whole, [llength $unrouted] unrouted, [llength $open] open, $single with one pin"

# Write the summary
set file [open $summary w]
foreach {key value} [list nets_listed [llength $eco_nets] nets_routed $routed nets_unrouted [llength $unrouted] \
    nets_open [llength $open] nets_held [llength $held] held_shapes $held_shapes route_threads $::env(ROUTE_THREADS) \
    route_seconds [format %.1f $seconds] drc_violations $violations layout_violations $all_violations antenna_nets $antennas] {
    puts $file [format "%-18s %s" $key $value]
}
close $file

if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] listed nets are not routed: [join [lrange $unrouted 0 9] { }]"
}
if {[llength $open]} {
    error "eco_route: [llength $open] listed nets are open: [join [lrange $open 0 9] {, }]"
}
if {$violations > 0 || $all_violations > 0} {
    error "eco_route: the router left $violations violations, $all_violations on the whole layout, see $reports/eco_route_drc.rpt"
}

write_def $::env(ECO_ROUTED_DEF)
