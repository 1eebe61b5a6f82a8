# Mock metal-only ECO on the routed release

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_BASE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Give a net's pin count, load count, pin centre and the widest distance between two loads
proc pin_spread {net} {
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isOutputSignal]} {
            lappend loads [list $x $y]
        }
    }
    set span 0
    foreach a $loads {
        foreach b $loads {
            set span [expr {max($span, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
        }
    }
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    list [llength $xs] [llength $loads] $centre $span
}

# Tell whether a net is a routed signal among standard cells with one driver
proc plain_net {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    expr {$drivers == 1}
}

# Add a net to the change, with what it was picked for
set chosen {}
proc choose {net kind} {
    global chosen dbu
    if {[dict exists $chosen [$net getName]]} {
        return 0
    }
    lassign [pin_spread $net] pins loads centre span
    lassign [lmap value $centre { expr {$value / double($dbu)} }] x y
    dict set chosen [$net getName] [format "%-16s %3d pins, loads %5.1f um apart, at %5.1f %5.1f" \
        $kind $pins [expr {$span / double($dbu)}] $x $y]
    return 1
}

set nets [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getNets]]
set plain [lmap net $nets { if {![plain_net $net]} continue; set net }]
puts "mock: [llength $plain] of [llength $nets] nets are plain routed signals"

# Pick a net in each tile
# Each tile of a 6 by 4 grid gives the net of 2 to 5 pins nearest its centre.
set columns 6
set rows 4
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]
set best {}
foreach net $plain {
    lassign [pin_spread $net] pins loads centre span
    if {$pins < 2 || $pins > 5} {
        continue
    }
    lassign $centre x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile_width)}]
    set row [expr {min($rows - 1, ($y - [$core yMin]) / $tile_height)}]
    set distance [expr {abs($x - [$core xMin] - ($column + 0.5) * $tile_width) + abs($y - [$core yMin] - ($row + 0.5) * $tile_height)}]
    if {![dict exists $best $column,$row] || $distance < [lindex [dict get $best $column,$row] 1]} {
        dict set best $column,$row [list $net $distance]
    }
}
dict for {tile entry} $best {
    choose [lindex $entry 0] "tile $tile"
}

# Pick three nets with distant loads
# Their loads lie 50 to 90 um apart, and their centres 20 um or more from each other.
set centres {}
foreach net $plain {
    if {[llength $centres] == 3} {
        break
    }
    lassign [pin_spread $net] pins loads centre span
    if {$loads < 2 || $loads > 6 || $span < 50 * $dbu || $span > 90 * $dbu} {
        continue
    }
    set apart 1
    foreach other $centres {
        if {abs([lindex $centre 0] - [lindex $other 0]) + abs([lindex $centre 1] - [lindex $other 1]) < 20 * $dbu} {
            set apart 0
        }
    }
    if {$apart && [choose $net "distant loads"]} {
        lappend centres $centre
    }
}

# Pick a clock leaf net
# Its four or more loads are all flop clock pins.
foreach net $nets {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set clock_pins [lmap iterm $loads { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
    if {[llength $loads] >= 4 && [llength $clock_pins] == [llength $loads]} {
        choose $net "clock leaf"
        break
    }
}

# Pick a tie-off net
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                choose [$iterm getNet] "tie-off"
            }
        }
        break
    }
}

# Find two inputs to swap
# They are logic inputs of two other plain nets, on different cells within 3 um of each other.
# Neither cell may drive the other's net, so that the swap makes no loop.
set reach [expr {3 * $dbu}]
set inputs {}
foreach net $plain {
    if {[dict exists $chosen [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^[ABC][0-9]?$} [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend inputs "[expr {$x / $reach}],[expr {$y / $reach}]" [list $iterm $x $y]
    }
}
proc drives {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            return 1
        }
    }
    return 0
}
set pair {}
foreach key [lsort [dict keys $inputs]] {
    lassign [split $key ,] column row
    foreach first [dict get $inputs $key] {
        lassign $first first_iterm first_x first_y
        foreach near [list $column,$row [expr {$column + 1}],$row $column,[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
            if {[llength $pair] || ![dict exists $inputs $near]} {
                continue
            }
            foreach second [dict get $inputs $near] {
                lassign $second second_iterm second_x second_y
                set first_net [$first_iterm getNet]
                set second_net [$second_iterm getNet]
                if {[llength $pair] || $first_net eq $second_net || [$first_iterm getInst] eq [$second_iterm getInst]} {
                    continue
                }
                if {abs($first_x - $second_x) + abs($first_y - $second_y) > $reach} {
                    continue
                }
                if {[drives [$first_iterm getInst] $second_net] || [drives [$second_iterm getInst] $first_net]} {
                    continue
                }
                set pair [list $first_iterm $second_iterm]
            }
        }
    }
    if {[llength $pair]} {
        break
    }
}
if {![llength $pair]} {
    error "mock: no two nearby inputs to swap"
}
lassign $pair first second
set first_net [$first getNet]
set second_net [$second getNet]
choose $first_net "swap"
choose $second_net "swap"
puts "mock: swapping [[$first getInst] getName]/[[$first getMTerm] getName] on [$first_net getName]\
    with [[$second getInst] getName]/[[$second getMTerm] getName] on [$second_net getName]"

# Destroy the wires and swap the pins
dict for {name kind} $chosen {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    puts "mock: $name  $kind"
}
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Write the patched DEF and net list
write_def $::env(ECO_PATCHED_DEF)
set file [open $::env(ECO_NETS) w]
puts $file [join [dict keys $chosen] \n]
close $file
puts "mock: [dict size $chosen] nets changed, written to $::env(ECO_NETS)"
