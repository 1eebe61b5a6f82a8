Slack of each endpoint that the ECO's new nets reach, in ps, run rel21a at commit 569daf2
placed: the spares stage, placement estimates (reports/eco_spares_*.rpt); routed: the final stage, extracted wires
(reports/eco_final_*.rpt, rerun on the same layout with the final stage of a later commit; final.def byte for byte the same)
setup at SS, 0.63 V, 100 C, func; hold at FF, func; 5% OCV and the specification's uncertainty

endpoint                         setup placed setup routed hold placed hold routed  worst setup start
u_csr.bus_rdata[4]$_DFF_P_              114.6         76.7        69.3        65.8  u_bridge.addr_taken[2]$_DFF_P_
u_csr.bus_rdata[8]$_DFF_P_              133.6        128.0        72.3        63.5  u_csr.waiting_estimator$_SDFF_PP0_
u_csr.irq_core$_SDFF_PP0_               433.6        421.9        78.4        83.5  u_core_reset.stage2$_DFF_P_
spare_16_SDFHx1_0                       428.2        458.9       104.9        99.9  u_lane0.fill_event[7]$_SDFF_PP0_
spare_21_SDFHx1_0                       542.4        533.5        58.4        60.4  u_csr.write_irq_enable$_SDFF_PP0_
