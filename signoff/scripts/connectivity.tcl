# Abeam-CAL signal connectivity of the layout

source signoff/scripts/kit.tcl
set layout [read_layout]
set report_file $::env(CHECK_REPORT)
puts "connectivity: read $layout"

# Write each signal pin of each cell and each port
set file [open $report_file w]
set pins 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts $file "cell\t$name\t$master"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set mterm [$iterm getMTerm]
        puts $file "pin\t$name\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
        incr pins
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $file
puts "connectivity: [llength [$block getInsts]] cells, $pins signal pins, [llength [$block getBTerms]] ports written to $report_file"
