# Zero-fill interrupt on spare cells

# Fill events, as their registers' complements
foreach lane {0 1} {
    for {set slot 0} {$slot < 8} {incr slot} {
        eco_pin fill_n_[expr {2 * $slot + $lane}] "u_lane$lane.fill_event\[$slot\]" QN
    }
}

# Register bus and reset
eco_pin write_irq_status_n u_csr.write_irq_status QN
eco_pin write_irq_enable_n u_csr.write_irq_enable QN
eco_pin bus_wdata4_n {u_bridge.wdata_taken[4]} QN
eco_pin bus_addr2_n {u_bridge.addr_taken[2]} QN
eco_pin bus_addr3_n {u_bridge.addr_taken[3]} QN
eco_pin bus_addr4_n {u_bridge.addr_taken[4]} QN
eco_pin bus_addr5_n {u_bridge.addr_taken[5]} QN
eco_found write_irq_enable
eco_found bus_wdata4
eco_found bus_addr2
eco_found core_reset
eco_found registers_read
eco_found id_read false

# Old next states of the registers that change
eco_pin irq_core_old u_csr.irq_core D
eco_pin rdata4_old {u_csr.bus_rdata[4]} D
eco_pin rdata8_old {u_csr.bus_rdata[8]} D

# Fill mark of any channel: pairs, fours and eights
for {set pair 0} {$pair < 8} {incr pair} {
    eco_gate fill_pair$pair NAND2 [list fill_n_[expr {2 * $pair}] fill_n_[expr {2 * $pair + 1}]]
}
for {set four 0} {$four < 4} {incr four} {
    eco_gate fill_four_n$four NOR2 [list fill_pair[expr {2 * $four}] fill_pair[expr {2 * $four + 1}]]
}
eco_gate fill_eight0 NAND2 {fill_four_n0 fill_four_n1}
eco_gate fill_eight1 NAND2 {fill_four_n2 fill_four_n3}

# Status and enable bits 4 from spare flops near the other interrupt bits
# Each flop takes the complement of its next state, so that its QN is the bit.
eco_flop fill_status {{u_csr.irq_status[3]} {u_csr.irq_status[0]}}
eco_flop fill_enable {{u_csr.irq_enable[3]} {u_csr.irq_enable[0]}}

# Status bit 4: set by a fill mark, cleared by a write of 1, over the core reset
eco_gate fill_clear_n OR2 {write_irq_status_n bus_wdata4_n}
eco_gate fill_hold AND2 {fill_status fill_clear_n} {u_csr.irq_status[3]}
eco_gate fill_set OR2 {fill_eight1 fill_hold}
eco_gate fill_status_next_n OAI21 {fill_eight0 fill_set core_reset} {u_csr.irq_status[3]}
eco_data fill_status fill_status_next_n

# Enable bit 4: loaded by an IRQ_ENABLE write, over the core reset
eco_gate fill_enable_mux AO22 {write_irq_enable bus_wdata4 write_irq_enable_n fill_enable}
eco_gate fill_enable_next_n NAND2 {core_reset fill_enable_mux}
eco_data fill_enable fill_enable_next_n

# Interrupt: bit 4 enabled and set, out of the core reset
eco_gate irq_core_next AO32 {core_reset fill_status fill_enable irq_core_old HIGH} {u_csr.irq_core}
eco_drive u_csr.irq_core D irq_core_next

# Read data bit 4: IRQ_STATUS at index 6, IRQ_ENABLE at index 7
eco_gate fill_read_select AO22 {bus_addr2 fill_enable bus_addr2_n fill_status} {{u_csr.bus_rdata[4]}}
eco_gate index_3_and_4 NOR2 {bus_addr3_n bus_addr4_n}
eco_gate fill_read_window AND2 {bus_addr5_n registers_read}
eco_gate rdata4_next AO32 {index_3_and_4 fill_read_window fill_read_select rdata4_old HIGH} {{u_csr.bus_rdata[4]}}
eco_drive {u_csr.bus_rdata[4]} D rdata4_next

# Read data bit 8: revision 03 of ID
eco_gate id_read INV {id_read_n} {{u_csr.bus_rdata[8]}}
eco_gate rdata8_next OR2 {rdata8_old id_read} {{u_csr.bus_rdata[8]}}
eco_drive {u_csr.bus_rdata[8]} D rdata8_next
