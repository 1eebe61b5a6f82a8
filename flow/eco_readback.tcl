# Abeam-CAL read-back of an ECO's final DEF

source flow/settings.tcl
source flow/eco_nets.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_FINAL_DEF)

set block [ord::get_db_block]
set names [read_net_names $::env(ECO_NETS)]
puts "readback: [llength [$block getInsts]] cells, [llength [$block getNets]] nets in $::env(ECO_FINAL_DEF)"

# Check that every net of two pins or more is routed and whole
set faults {}
set whole 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    lassign [pin_pieces $net] pins pieces
    if {$pins < 2} {
        continue
    }
    if {$pieces > 1} {
        lappend faults "[$net getName] ($pins pins on $pieces pieces)"
    } else {
        incr whole
    }
}
puts "readback: $whole nets whole, [llength $faults] open"

# Check that the listed nets are there and routed
set missing [lmap name $names { if {[$block findNet $name] ne "NULL"} continue; set name }]
set unrouted [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    set name
}]
puts "readback: [llength $names] listed nets, [llength $missing] missing, [llength $unrouted] without wires"

# Count the violations of the whole layout
detailed_route -check_only -output_drc [file rootname $::env(ECO_FINAL_DEF)]_drc.rpt
set violations [detailed_route_num_drvs]
puts "readback: $violations violations"

if {[llength $faults] || [llength $missing] || [llength $unrouted] || $violations > 0} {
    error "readback: FAIL, [llength $faults] open nets ([join [lrange $faults 0 4] {, }]),\
        [llength $missing] listed nets missing, [llength $unrouted] listed nets without wires, $violations violations"
}
puts "readback: PASS"
