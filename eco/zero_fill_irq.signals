# Signals of the zero-fill interrupt that the layout already carries, by function of its registers
write_irq_enable = q("u_csr.write_irq_enable")
bus_wdata4 = q("u_bridge.wdata_taken[4]")
bus_addr2 = q("u_bridge.addr_taken[2]")
core_reset = port("test_mode") & port("rst_n") | ~port("test_mode") & q("u_core_reset.stage2")
registers_read = qn("u_csr.waiting_estimator") & qn("u_csr.waiting_history")
let register_index0 = qn("u_bridge.addr_taken[2]") & qn("u_bridge.addr_taken[3]") & qn("u_bridge.addr_taken[4]") & qn("u_bridge.addr_taken[5]")
let zero_fill_address = register_index0 & q("u_bridge.addr_taken[6]") & qn("u_bridge.addr_taken[7]") & qn("u_bridge.addr_taken[8]") & qn("u_bridge.addr_taken[9]") & qn("u_bridge.addr_taken[10]") & qn("u_bridge.addr_taken[11]") & qn("u_bridge.addr_taken[12]") & qn("u_bridge.addr_taken[13]") & qn("u_bridge.addr_taken[14]") & qn("u_bridge.addr_taken[15]")
id_read = register_index0 & ~zero_fill_address & registers_read
