# Abeam-CAL LEF abstract

source flow/settings.tcl
source flow/views.tcl
read_db $::env(FLOW_OUT)/9_final.odb

# Write the abstract with each used layer blocked over the die
set whole $::env(FLOW_OUT)/abstract_whole.lef
write_abstract_lef -bloat_occupied_layers $whole

# Find the top signal layer
set tech [ord::get_db_tech]
set top_level 0
foreach range [list $signal_layers $clock_layers] {
    set top_level [expr {max($top_level, [[$tech findLayer [lindex [split $range -] end]] getRoutingLevel])}]
}

# Drop the obstructions above the top signal layer
# Above it the block holds only the M8 and M9 supply straps, which are pins. An obstruction over the whole
# die on those layers would hide the pins from the top's router.
set path $views/$block_name.lef
set input [open $whole]
set output [open $path w]
set in_obstruction 0
set keep 1
set kept {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {[[$tech findLayer $layer] getRoutingLevel] <= $top_level}]
        if {$keep} {
            lappend kept $layer
        }
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $whole
mark_view $path

# Count the signal pins
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pins
    }
}
report_view $path ", $pins signal pins with VDD and VSS, obstructions on [join $kept { }]"
