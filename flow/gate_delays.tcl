# Abeam-CAL clock tree: buffers that feed clock gates alone go below the gates

# Sourced by the clock tree stage once the tree is built, ahead of the port clocks. The tree builder
# delays the gates of small gated branches by buffers of their own ahead of each gate, so that those
# branches come out with the large ones. A buffer ahead of a gate clocks in every cycle, open or shut,
# and in every run. A buffer that drives one or two gates and nothing else, all within
# gate_delay_reach um of it, is taken out: each of its gates takes the buffer's input net, and drives a
# copy of the buffer, which drives what the gate drove. The branch keeps about a buffer's delay, and
# the copy clocks only while its gate is open. Gates that clock an SRAM keep their place.

set delay_block [ord::get_db_block]
set delay_dbu [$delay_block getDbUnitsPerMicron]

# Find the buffers above the gates that drive only nearby gates
set delay_buffers {}
foreach entry [clock_nets [[$delay_block findBTerm clk] getNet]] {
    lassign $entry net gated
    set source [driver $net]
    if {$gated || $source eq "NULL"} {
        continue
    }
    set buffer [$source getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    lassign [$buffer getLocation] bx by
    set gates {}
    set fit 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            set fit 0
            break
        }
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set fit 0
            }
        }
        lassign [$inst getLocation] gx gy
        if {(abs($gx - $bx) + abs($gy - $by)) / double($delay_dbu) > $gate_delay_reach} {
            set fit 0
        }
        lappend gates $inst
    }
    if {$fit && [llength $gates] >= 1 && [llength $gates] <= $gate_delay_gates} {
        lappend delay_buffers [list $buffer $gates]
    }
}

# Move each one below its gates
set delay_copies 0
foreach entry $delay_buffers {
    lassign $entry buffer gates
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set copy [odb::dbInst_create $delay_block $master gate_delay_buffer_$delay_copies]
        set net [odb::dbNet_create $delay_block gate_delay_net_$delay_copies]
        $net setSigType CLOCK
        foreach load [$gated getITerms] {
            if {![$load isOutputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        [$copy findITerm A] connect $gated
        [$copy findITerm Y] connect $net
        lassign [$gate getLocation] gx gy
        $copy setLocation [expr {$gx - $gx % [$master getWidth]}] $gy
        $copy setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $input
        incr delay_copies
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "gate delays: [llength $delay_buffers] buffers ahead of gates moved below [expr {$delay_copies}] gates"
