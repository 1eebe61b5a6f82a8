# Abeam-CAL hold delay on the rx data

# Delay each rx data bit ahead of its P0 load mux
# The load enable from rx_valid and rx_first and the data from rx*_i and rx*_q meet in one gate before
# each P0 register, so hold buffers at the register's D pin also delay the enable, which is the longest
# path of the block at SS. The data alone is short, since its minimum input delay is 0 from the mean
# clock arrival, so the delay goes on the data branch, ahead of the gate.
set port_hold_block [ord::get_db_block]
set port_hold_pins {}
foreach bterm [$port_hold_block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $port_hold_ports {
        if {[string match $pattern $port]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
        continue
    }

    # Find the gates behind the port's input buffer that drive a register's D pin
    foreach input [[$bterm getNet] getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set buffer_out [[$input getInst] getFirstOutput]
        if {$buffer_out eq "NULL" || [$buffer_out getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$buffer_out getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set gate_out [[$load getInst] getFirstOutput]
            if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$gate_out getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    lappend port_hold_pins "[[$sink getInst] getName]/D"
                    break
                }
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        for {set stage 0} {$stage < $port_hold_stages} {incr stage} {
            insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $loads] -buffer_name port_hold -net_name port_hold
        }
    }
}
puts "port hold: [llength $port_hold_pins] register inputs behind $port_hold_stages $port_hold_cell each"
if {[llength $port_hold_pins] == 0} {
    error "port hold: no P0 register found behind the ports $port_hold_ports"
}
