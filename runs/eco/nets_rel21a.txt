Nets touched by the ECO of run rel21a at commit 569daf2, as the spares stage wrote them (build/flow/eco/eco/nets.txt)
_00380_
_00381_
_00382_
_00383_
_00769_
_00797_
_00798_
_00799_
_00800_
_00801_
_00802_
_00803_
_00804_
_00805_
_00806_
_00807_
_00808_
_00809_
_00810_
_00811_
_00812_
_11380_
_11381_
_12663_
_12679_
_12885_
_13010_
_13094_
_13845_
_14013_
_45871_
eco_fill_clear_n
eco_fill_eight0
eco_fill_eight1
eco_fill_enable_mux
eco_fill_enable_next_n
eco_fill_four_n0
eco_fill_four_n1
eco_fill_four_n2
eco_fill_four_n3
eco_fill_hold
eco_fill_pair0
eco_fill_pair1
eco_fill_pair2
eco_fill_pair3
eco_fill_pair4
eco_fill_pair5
eco_fill_pair6
eco_fill_pair7
eco_fill_read_select
eco_fill_read_window
eco_fill_set
eco_fill_status_next_n
eco_id_read
eco_index_3_and_4
eco_irq_core_next
eco_rdata4_next
eco_rdata8_next
net2214
net2215
net2288
spare_14_low
spare_15_low
spare_16_SDFHx1_0_QN
spare_16_high
spare_16_low
spare_19_low
spare_21_SDFHx1_0_QN
spare_21_low
spare_26_high
spare_26_low
