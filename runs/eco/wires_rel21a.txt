make eco-wires of run rel21a at commit 569daf2: final.def of the ECO against the base's
eco_check: 27 listed nets are new: eco_fill_clear_n eco_fill_eight0 eco_fill_eight1 eco_fill_enable_mux eco_fill_enable_next_n eco_fill_four_n0 eco_fill_four_n1 eco_fill_four_n2 eco_fill_four_n3 eco_fill_hold and 17 more
eco_check: 53590 nets, wiring differs on 44 (44 listed, 0 unlisted), connections on 44 (44 listed, 0 unlisted)
eco_check: PASS, only listed nets differ between build/flow/channels16/final.def and build/flow/eco/final.def
