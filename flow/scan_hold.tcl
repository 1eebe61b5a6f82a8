# Abeam-CAL hold delay on the scan inputs

# Delay each chain's input ahead of its first flop
# Hold at a scan input counts from the mean clock arrival at each corner. The flow times both corners
# against one reference register, which can sit several ps after the fast corner's mean, so the repairs
# alone left scan_in hold short at FF. A delay cell at the head of each chain covers the difference, and
# the port's setup budget has hundreds of ps to spare in both modes.
set scan_hold_dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
set scan_hold_count 0
foreach index [lsort -integer [dict keys $order_chains]] {
    set net [order_head $index]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
        error "scan hold: the head net [$net getName] of chain $index does not end on one SI pin"
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set location [list [expr {$x / double($scan_hold_dbu)}] [expr {$y / double($scan_hold_dbu)}]]
    for {set stage 0} {$stage < $scan_hold_stages} {incr stage} {
        insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $scan_hold_cell \
            -buffer_name scan_hold_${index}_$stage -net_name scan_hold_net_${index}_$stage -location $location
        set net [order_head $index]
    }
    incr scan_hold_count
}
puts "scan hold: $scan_hold_count chain inputs behind $scan_hold_stages $scan_hold_cell each"
if {$scan_hold_count != [tcl::mathop::+ {*}[dict values $scan_chains]]} {
    error "scan hold: $scan_hold_count chains delayed of [tcl::mathop::+ {*}[dict values $scan_chains]]"
}
