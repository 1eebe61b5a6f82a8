# Abeam-CAL ECO logic on spare cells

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports $::env(FLOW_OUT)/eco
source $::env(ECO_FOUND)

# Ways to build each function from the spare mix
# Each way gives a cell, the pins that take the inputs in order, and the pins held at a constant.
set eco_ways {
    INV   {{INVx1_ASAP7_75t_R {A} {}} {XOR2x2_ASAP7_75t_R {A} {B HIGH}}}
    BUF   {{BUFx2_ASAP7_75t_R {A} {}}}
    NAND2 {{NAND2x1_ASAP7_75t_R {A B} {}} {OAI21x1_ASAP7_75t_R {A1 B} {A2 LOW}}
           {AOI22x1_ASAP7_75t_R {A1 A2} {B1 LOW B2 LOW}} {AOI21x1_ASAP7_75t_R {A1 A2} {B LOW}}}
    NOR2  {{NOR2x1_ASAP7_75t_R {A B} {}} {OAI21x1_ASAP7_75t_R {A1 A2} {B HIGH}}}
    AND2  {{AND2x2_ASAP7_75t_R {A B} {}} {AO22x1_ASAP7_75t_R {A1 A2} {B1 LOW B2 LOW}}}
    OR2   {{OR2x2_ASAP7_75t_R {A B} {}} {AO22x1_ASAP7_75t_R {A1 B1} {A2 HIGH B2 HIGH}}}
    OAI21 {{OAI21x1_ASAP7_75t_R {A1 A2 B} {}}}
    AO22  {{AO22x1_ASAP7_75t_R {A1 A2 B1 B2} {}}}
    AO32  {{AO32x1_ASAP7_75t_R {A1 A2 A3 B1 B2} {}}}
}

# Index the registers by name without the type suffix, and the free spares by cell
set registers {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        dict lappend free [[$inst getMaster] getName] $inst
        continue
    }
    dict set registers [string map {\\ {}} [lindex [split $name \$] 0]] $inst
}

set signals {}
set flops {}
set touched {}
set used {}
set lines {}

# Find an instance by register key or full name
proc eco_inst {name} {
    set key [string map {\\ {}} $name]
    if {[dict exists $::registers $key]} {
        return [dict get $::registers $key]
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give a net's driver place, or the centre of its pins
proc eco_net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_centre [$iterm getInst]]
        }
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [eco_centre [$iterm getInst]] px py
        incr x $px
        incr y $py
        incr count
    }
    if {$count == 0} {
        error "eco: net [$net getName] has no pins"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc eco_touch {net} {
    dict set ::touched [$net getName] $net
}

# Name a signal after the net on an instance's pin
proc eco_pin {name inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
    }
    dict set ::signals $name [list [$iterm getNet]]
}

# Name a signal after the nets that the search found for it, or for its complement
proc eco_found {name {polarity true}} {
    if {![info exists ::eco_found($name)]} {
        error "eco: the search gave no entry for $name"
    }
    lassign $::eco_found($name) nets complement
    set names [expr {$polarity eq "true" ? $nets : $complement}]
    set found {}
    foreach net_name $names {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name"
        }
        if {[$net getSigType] eq "SIGNAL"} {
            lappend found $net
        }
    }
    if {$found eq {}} {
        error "eco: no signal net carries $name ($polarity)"
    }
    set key [expr {$polarity eq "true" ? $name : "${name}_n"}]
    dict set ::signals $key $found
}

# Pick the net of a signal nearest to a place
proc eco_signal_net {name place} {
    if {![dict exists $::signals $name]} {
        error "eco: no signal $name"
    }
    set best ""
    set best_distance 0
    foreach net [dict get $::signals $name] {
        lassign [eco_net_place $net] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Trace a clock net back through the tree's buffers to its port
proc eco_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Take the free spare of the given cells nearest to a place
# A cell after the first counts one cluster pitch farther, so that a substitute is taken only where
# the cell itself lies far off.
set substitute_penalty [expr {round(23.0 * $dbu)}]

proc eco_take {masters place} {
    set best ""
    set best_distance 0
    set penalty 0
    foreach master $masters {
        if {![dict exists $::free $master]} {
            continue
        }
        foreach inst [dict get $::free $master] {
            if {[$inst findITerm CLK] ne "NULL" && [eco_clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
                continue
            }
            lassign [eco_centre $inst] x y
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) + $penalty}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set penalty $::substitute_penalty
    }
    if {$best eq ""} {
        error "eco: no free spare of $masters"
    }
    set master [[$best getMaster] getName]
    set rest [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    dict set ::free $master $rest
    $best setDoNotTouch 0
    return $best
}

# Give a cluster's tie net of a level
proc eco_tie {inst level} {
    set cluster [lindex [split [$inst getName] _] 1]
    if {$level eq "LOW"} {
        return [$::block findNet "spare_${cluster}_low"]
    }
    set net [$::block findNet "spare_${cluster}_high"]
    if {$net eq "NULL"} {
        error "eco: cluster $cluster has no high tie"
    }
    return $net
}

# Move an input pin to a net
proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        $old setDoNotTouch 0
        $iterm disconnect
        eco_touch $old
    }
    $net setDoNotTouch 0
    $iterm connect $net
    eco_touch $net
}

# Build a gate of a function from a spare, near its inputs and the places given
proc eco_gate {name function inputs {near {}}} {
    if {![dict exists $::eco_ways $function]} {
        error "eco: no way to build $function"
    }
    if {[dict exists $::signals $name]} {
        error "eco: signal $name is defined twice"
    }
    set places {}
    foreach input $inputs {
        if {$input ni {LOW HIGH} && [dict exists $::signals $input] && [llength [dict get $::signals $input]] == 1} {
            lappend places [eco_net_place [lindex [dict get $::signals $input] 0]]
        }
    }
    foreach inst_name $near {
        lappend places [eco_centre [eco_inst $inst_name]]
    }
    if {$places eq {}} {
        error "eco: gate $name has no input or place to start from"
    }
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    set place [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]

    set ways [dict get $::eco_ways $function]
    set inst [eco_take [lmap way $ways { lindex $way 0 }] $place]
    set master [[$inst getMaster] getName]
    foreach way $ways {
        if {[lindex $way 0] eq $master} {
            lassign $way cell pins constants
            break
        }
    }
    foreach pin $pins input $inputs {
        if {$input in {LOW HIGH}} {
            eco_connect [$inst findITerm $pin] [eco_tie $inst $input]
        } else {
            eco_connect [$inst findITerm $pin] [eco_signal_net $input [eco_centre $inst]]
        }
    }
    foreach {pin level} $constants {
        eco_connect [$inst findITerm $pin] [eco_tie $inst $level]
    }
    set net [odb::dbNet_create $::block "eco_$name"]
    [$inst findITerm Y] connect $net
    eco_touch $net
    dict set ::signals $name [list $net]
    lappend ::used [list $name $function [$inst getName] $master {*}[eco_centre $inst]]
}

# Take a spare flop near the places given, for a register whose D is connected later
# Its output QN is the complement of D one cycle late.
proc eco_flop {name near} {
    set x 0
    set y 0
    foreach inst_name $near {
        lassign [eco_centre [eco_inst $inst_name]] px py
        incr x $px
        incr y $py
    }
    set inst [eco_take {SDFHx1_ASAP7_75t_R} [list [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]]]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: spare flop [$inst getName] is not on a chain"
    }
    eco_touch $net
    dict set ::signals $name [list $net]
    dict set ::flops $name $inst
    lappend ::used [list $name SDFH [$inst getName] SDFHx1_ASAP7_75t_R {*}[eco_centre $inst]]
}

# Connect a spare flop's D
proc eco_data {name data} {
    set inst [dict get $::flops $name]
    eco_connect [$inst findITerm D] [eco_signal_net $data [eco_centre $inst]]
}

# Drive a pin of the design from a signal
proc eco_drive {inst_name pin signal} {
    set inst [eco_inst $inst_name]
    set iterm [$inst findITerm $pin]
    eco_connect $iterm [eco_signal_net $signal [eco_centre $inst]]
    lappend ::lines "eco: [$inst getName]/$pin now on [[$iterm getNet] getName]"
}

# Make the change
source $::env(ECO_CHANGE)

# Keep the ties from repair again
foreach net [$block getNets] {
    if {[string match {spare_*_low} [$net getName]] || [string match {spare_*_high} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Take the wires off every touched net, so that only those nets are routed again
set nets_file [open $::env(FLOW_OUT)/eco/nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $nets_file $name
}
close $nets_file

# Report the spares taken and the nets touched
set report [open $reports/eco_spares.rpt w]
puts $report "signal\tfunction\tspare\tcell\tx_um\ty_um"
foreach entry $used {
    lassign $entry name function inst master x y
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $function $inst $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach line $lines {
    puts $report "# $line"
}
close $report
foreach line $lines {
    puts $line
}

# Measure the longest new connection, as the half perimeter of its pins
set longest 0
set longest_net ""
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [eco_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > $longest} {
        set longest $length
        set longest_net [$net getName]
    }
}
puts [format "eco: longest new connection %s, %.1f um" $longest_net $longest]

# Time the new paths before routing
estimate_parasitics -placement
set eco_pins [get_pins -of_objects [get_nets eco_*]]
report_checks -path_delay max -through $eco_pins -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_spares_setup.rpt
report_checks -path_delay min -through $eco_pins -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_spares_hold.rpt
set flops [llength [lsearch -all -index 1 $used SDFH]]
stage_summary eco_spares [dict create spare_cells [llength $used] spare_flops $flops \
    spare_gates [expr {[llength $used] - $flops}] nets_touched [dict size $touched] \
    longest_new_net_um [format %.1f $longest]]
puts "eco: [llength $used] spares taken, [dict size $touched] nets touched"

write_db $::env(FLOW_OUT)/eco_1_spares.odb
write_def $::env(FLOW_OUT)/eco/patched.def
