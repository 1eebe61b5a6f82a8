# Abeam-CAL ECO logic

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/eco_common.tcl
read_db $::env(ECO_RELEASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
set work $::env(FLOW_OUT)/eco
file mkdir $reports $work
set before [cell_places]

# Write the database's netlist for the netlist difference
write_verilog -remove_cells [concat $fill_cells $tap_master] $work/database.v

# Record each net's pins, so that routing can find the nets that the change touches
set file [open $work/net_pins.tsv w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $file "[$net getName]\t[net_signature $net]"
    }
}
close $file

# Compare the release and ECO netlists, and write the edits
# New constants come from tie cells of the regular flavour.
set eco_tie_low TIELOx1_ASAP7_75t_R
set eco_tie_high TIEHIx1_ASAP7_75t_R
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set liberties {}
foreach vt $vt_flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group $liberty_groups {
        lappend liberties [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    lappend lefs $platform/lef/$macro.lef
}
set difference [list $::env(ECO_PYTHON) flow/eco_diff.py --release $::env(ECO_RELEASE_NETLIST) --eco $::env(NETLIST) \
    {*}[concat {*}[lmap path $lefs { list --lef $path }]] {*}[concat {*}[lmap path $liberties { list --liberty $path }]] \
    --database $work/database.v --skip-port "$scan_out_bus*" --tie-low $eco_tie_low --tie-high $eco_tie_high]
set exact {}
if {[info exists ::env(ECO_EXACT)] && [file size $::env(ECO_EXACT)] > 0} {
    set exact [list --exact $::env(ECO_EXACT)]
}
exec {*}$difference {*}$exact --edits $work/edits.tcl --report $work/difference.txt >@ stdout 2>@ stderr

# Find the net that a reference of the edit list names
# {net NAME} is a new net, {pin CELL PIN} the net on a cell's pin, {port NAME} an input port's net behind its buffer.
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "eco_net_[incr ::open_pins]"]
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no net on port $name"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set output [$inst findITerm Y]
                if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# Edits of the list, recording new cells and the nets that lose a load
set added {}
set seeds {}
set removed_registers {}
set open_pins 0

proc eco_register {name master} {
    # Escape the brackets as the database stores every name that the netlist reader took in, so that the
    # DEF and the netlists written from it name the new cell as they name the release's cells
    set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cannot create $master $name"
    }
    lappend ::added $cell
}

proc eco_gate {name master} {
    eco_register $name $master
}

proc eco_join {name pin reference} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    $iterm connect [reference_net $reference]
}

proc eco_endpoint {name pin reference} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [reference_net $reference]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::seeds [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::endpoints "$name/$pin"
}

# An output port takes the new net at the input of its last buffer, or directly without one
proc eco_output {port reference} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [reference_net $reference]
    set endpoint ""
    set old [$bterm getNet]
    while {$old ne "NULL"} {
        set source ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set source [[$iterm getInst] findITerm A]
            }
        }
        if {$source eq ""} {
            break
        }
        set endpoint $source
        set old [$source getNet]
    }
    if {$endpoint eq ""} {
        set old [$bterm getNet]
        lappend ::seeds [$old getName]
        $bterm disconnect
        $bterm connect $net
    } else {
        lappend ::seeds [[$endpoint getNet] getName]
        $endpoint disconnect
        $endpoint connect $net
    }
    lappend ::endpoints "port $port"
}

proc eco_clock {name kind source} {
    lappend ::clock_edits [list $name $kind $source]
}

proc eco_remove {name} {
    lappend ::removed_registers $name
}

# Apply the edits
set endpoints {}
set clock_edits {}
source $work/edits.tcl
puts "eco: [llength $added] cells added, [llength $endpoints] endpoints reconnected"

# List the nets of a clock from a net down to those that clock registers, without passing a clock gate
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {![string match ICG* [$master getName]]} {
                    set leaf 1
                }
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Clock each new or moved register from the leaf of its clock that has a register nearest to it
# A new clock gate's registers hang on its output directly.
set estimates [mean_locations $added]
foreach edit $clock_edits {
    lassign $edit name kind source
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$kind eq "gate"} {
        set gate [$block findInst $source]
        set output [$gate findITerm GCLK]
        if {$gate in $added} {
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "eco_clock_[llength $clock_edits]_[incr ::open_pins]"]
                $net setSigType CLOCK
                $output connect $net
            }
            set leaves [list [$output getNet]]
        } else {
            set leaves [clock_leaves [$output getNet]]
        }
    } else {
        set leaves [clock_leaves [[$block findBTerm $source] getNet]]
    }
    if {![llength $leaves]} {
        error "eco: no clock leaf under $kind $source for $name"
    }
    if {[dict exists $estimates $inst]} {
        lassign [dict get $estimates $inst] x y
    } else {
        lassign [$inst getLocation] x y
    }
    set best ""
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || ![[$iterm getInst] isPlaced]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
    }
    if {$best eq ""} {
        set best [list [lindex $leaves 0] 0]
    }
    if {[$clock_pin getNet] ne "NULL"} {
        lappend seeds [[$clock_pin getNet] getName]
        $clock_pin disconnect
    }
    $clock_pin connect [lindex $best 0]
    puts "eco: $name clocked from [[lindex $best 0] getName]"
}

# Remove the cells that drive nothing any more, back from the given nets
# Registers stay unless the change removes them, and so do macros and cells with another loaded output.
proc sweep {names} {
    set block [ord::get_db_block]
    set swept {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        set loaded [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} {
                        set busy 1
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    set busy 1
                }
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend names [[$iterm getNet] getName]
            }
        }
        lappend swept "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $swept
}

set swept [sweep $seeds]

# Take each removed register out of its scan chain, joining its SI net to the loads of its QN
# The sweep has already dropped its functional loads, so only the chain's buffers and SI pins remain.
set seeds {}
foreach name $removed_registers {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
        set source [$scan_in getNet]
        foreach iterm [[$scan_out getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* [[$load getMaster] getName]]} {
                error "eco: removed register $name still drives [$load getName]"
            }
            $iterm disconnect
            $iterm connect $source
        }
        foreach bterm [[$scan_out getNet] getBTerms] {
            $bterm disconnect
            $bterm connect $source
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend seeds [[$iterm getNet] getName]
        }
    }
    lappend swept "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}
set swept [concat $swept [sweep $seeds]]

# Check that every new cell has its inputs connected
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: input [[$iterm getMTerm] getName] of [$inst getName] is open"
        }
    }
}

# Check the changed endpoints against the ECO netlist by simulation, on other patterns than the difference used
write_verilog -remove_cells [concat $fill_cells $tap_master] $work/changed.v
exec {*}$difference --check $work/changed.v >@ stdout 2>@ stderr

# Write the chain list without the removed registers
set removed_names {}
foreach name $removed_registers {
    dict set removed_names $name 1
}
set input [open $::env(ECO_RELEASE_CHAINS)]
set output [open $::env(FLOW_OUT)/scan_chains.tsv w]
puts $output [gets $input]
set order {}
while {[gets $input line] >= 0} {
    lassign [split $line \t] chain position flop clock
    if {[dict exists $removed_names $flop]} {
        continue
    }
    dict incr order $chain
    puts $output [join [list $chain [expr {[dict get $order $chain] - 1}] $flop $clock] \t]
}
close $input
close $output

# Report the change
write_names $work/added.txt [lmap inst $added { $inst getName }]
set file [open $reports/eco_logic.rpt w]
puts -nonewline $file [read [set difference [open $work/difference.txt]]]
close $difference
puts $file "\ncells added to the database: [llength $added]"
foreach inst $added {
    puts $file "  [$inst getName]  [[$inst getMaster] getName]"
}
puts $file "cells removed from the database: [llength $swept]"
foreach entry $swept {
    puts $file "  $entry"
}
puts $file "registers added stay off the scan chains, which keep [expr {[llength [read_names $::env(FLOW_OUT)/scan_chains.tsv]] - 1}] flops"
close $file

set changes [cell_changes $before]
set registers_added [llength [lsearch -all -inline [lmap inst $added { [$inst getMaster] isSequential }] 1]]
stage_summary eco_logic [dict merge $changes [dict create endpoints_reconnected [llength $endpoints] \
    registers_added $registers_added registers_removed [llength $removed_registers] parasitics none]]
write_db $::env(FLOW_OUT)/eco_1_logic.odb
