Spares taken by the ECO's spares stage of run rel21a at commit 569daf2 (build/flow/eco/reports/eco_spares.rpt)
signal	function	spare	cell	x_um	y_um
fill_pair0	NAND2	spare_16_NAND2x1_1	NAND2x1_ASAP7_75t_R	65.016	108.405
fill_pair1	NAND2	spare_16_NAND2x1_0	NAND2x1_ASAP7_75t_R	65.340	108.405
fill_pair2	NAND2	spare_14_NAND2x1_1	NAND2x1_ASAP7_75t_R	42.282	115.965
fill_pair3	NAND2	spare_14_NAND2x1_0	NAND2x1_ASAP7_75t_R	42.066	116.775
fill_pair4	NAND2	spare_19_NAND2x1_1	NAND2x1_ASAP7_75t_R	62.208	132.975
fill_pair5	NAND2	spare_19_NAND2x1_0	NAND2x1_ASAP7_75t_R	62.262	133.785
fill_pair6	NAND2	spare_15_NAND2x1_1	NAND2x1_ASAP7_75t_R	52.326	85.995
fill_pair7	NAND2	spare_15_NAND2x1_0	NAND2x1_ASAP7_75t_R	52.596	85.455
fill_four_n0	NOR2	spare_16_NOR2x1_1	NOR2x1_ASAP7_75t_R	65.286	108.135
fill_four_n1	NOR2	spare_14_NOR2x1_1	NOR2x1_ASAP7_75t_R	42.012	116.505
fill_four_n2	NOR2	spare_19_NOR2x1_1	NOR2x1_ASAP7_75t_R	62.694	133.515
fill_four_n3	NOR2	spare_15_NOR2x1_0	NOR2x1_ASAP7_75t_R	52.650	85.995
fill_eight0	NAND2	spare_14_OAI21x1_0	OAI21x1_ASAP7_75t_R	42.444	115.695
fill_eight1	NAND2	spare_16_OAI21x1_0	OAI21x1_ASAP7_75t_R	65.718	108.405
fill_status	SDFH	spare_16_SDFHx1_0	SDFHx1_ASAP7_75t_R	66.609	107.865
fill_enable	SDFH	spare_21_SDFHx1_0	SDFHx1_ASAP7_75t_R	97.767	110.295
fill_clear_n	OR2	spare_16_OR2x2_0	OR2x2_ASAP7_75t_R	65.340	107.865
fill_hold	AND2	spare_16_AND2x2_0	AND2x2_ASAP7_75t_R	65.610	108.135
fill_set	OR2	spare_16_AO22x1_0	AO22x1_ASAP7_75t_R	66.015	108.135
fill_status_next_n	OAI21	spare_19_OAI21x1_0	OAI21x1_ASAP7_75t_R	62.640	133.785
fill_enable_mux	AO22	spare_26_AO22x1_0	AO22x1_ASAP7_75t_R	87.507	123.795
fill_enable_next_n	NAND2	spare_26_NAND2x1_1	NAND2x1_ASAP7_75t_R	87.372	124.875
irq_core_next	AO32	spare_16_AO32x1_0	AO32x1_ASAP7_75t_R	65.718	107.865
fill_read_select	AO22	spare_21_AO22x1_0	AO22x1_ASAP7_75t_R	97.713	110.025
index_3_and_4	NOR2	spare_26_NOR2x1_1	NOR2x1_ASAP7_75t_R	87.102	122.445
fill_read_window	AND2	spare_26_AND2x2_0	AND2x2_ASAP7_75t_R	87.264	122.985
rdata4_next	AO32	spare_26_AO32x1_0	AO32x1_ASAP7_75t_R	87.156	124.335
id_read	INV	spare_26_INVx1_0	INVx1_ASAP7_75t_R	87.021	123.795
rdata8_next	OR2	spare_26_OR2x2_0	OR2x2_ASAP7_75t_R	87.264	124.065
# eco: u_csr.irq_core$_SDFF_PP0_/D now on eco_irq_core_next
# eco: u_csr.bus_rdata\[4\]$_DFF_P_/D now on eco_rdata4_next
# eco: u_csr.bus_rdata\[8\]$_DFF_P_/D now on eco_rdata8_next
