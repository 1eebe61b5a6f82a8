deliberate test bug: the ECO's read of IRQ_STATUS and IRQ_ENABLE bit 4 takes the wrong polarity of address bit 2

--- a/eco/zero_fill_irq.tcl
+++ b/eco/zero_fill_irq.tcl
@@ -59,7 +59,7 @@
 eco_drive u_csr.irq_core D irq_core_next
 
 # Read data bit 4: IRQ_STATUS at index 6, IRQ_ENABLE at index 7
-eco_gate fill_read_select AO22 {bus_addr2 fill_enable bus_addr2_n fill_status} {{u_csr.bus_rdata[4]}}
+eco_gate fill_read_select AO22 {bus_addr2_n fill_enable bus_addr2 fill_status} {{u_csr.bus_rdata[4]}}
 eco_gate index_3_and_4 NOR2 {bus_addr3_n bus_addr4_n}
 eco_gate fill_read_window AND2 {bus_addr5_n registers_read}
 eco_gate rdata4_next AO32 {index_3_and_4 fill_read_window fill_read_select rdata4_old HIGH} {{u_csr.bus_rdata[4]}}
