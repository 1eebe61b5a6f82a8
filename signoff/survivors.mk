# Abeam-CAL checks of the sign-off command's surviving mutants

# Bank order and load rules on every bench run
# record_wait runs first. Only its record read waits behind dump writes with a host read beside it, and
# every copy below fails there. row_halves follows, whose host reads of both halves of a row meet a dump
# write and an estimator read of that lane in the same cycle.
RULES_DIR := $(OWN_OUT)/rules
RULES_RUNS := record_wait row_halves $(BENCH_RUNS)
RULES_FILES := $(OWN_BENCH) $(OWN_TESTS)/rules.sv $(OWN_TESTS)/rules_tb.sv
RULES_INPUTS := $(SRAM_MODELS) $(CELL_MODELS) $(RULES_FILES) \
	$(foreach run,$(RULES_RUNS),$(OWN_CASE_DIR)/$(call bench_case,$(run))/stim.hex)
RULES_COUNTS := ^rules: .* run, \([0-9]*\) host reads behind the other lane.s estimator read, \([0-9]*\) ZERO_FILL loads, \([0-9]*\) ACTIVE_EN loads, \([0-9]*\) read launches and \([0-9]*\) channel ends checked$$
# A history with one 256x128 macro a lane is held to its lane order in place of the bank order, with counts
# of its own.
RULES_DEFINES := $(if $(filter fakeram_256x128,$(HISTORY_MACRO)),+define+HISTORY_LANE_MACROS)
RULES_LANE_COUNTS := ^rules: .* run, lane order of \([0-9]*\) dump writes, \([0-9]*\) estimator reads, \([0-9]*\) host reads of a low half and \([0-9]*\) of a high half checked$$

# $(call rules_runs,RTL,LOG_DIR,RUNS)
rules_runs = $(foreach run,$(3),echo "rules: $(run) run"; \
	$(call run_simulation,rules,$(call simulate_four_state,$(1) $(SRAM_MODELS) $(RULES_FILES) $(RULES_DEFINES),$(CELL_MODELS),rules_tb,$(call bench_args,$(run))),$(2)/$(run).log,RULES);)

.PHONY: rules-check rules-check-fail

# Fail also when a run's counts are missing or a rule was never exercised
rules-check: $(RULES_INPUTS)
	@mkdir -p $(RULES_DIR)
	@start=$$(date +%s); $(call rules_runs,$(OWN_RTL),$(RULES_DIR),$(RULES_RUNS)) \
	seconds=$$(( $$(date +%s) - start )); \
	for run in $(RULES_RUNS); do grep -q '$(RULES_COUNTS)' $(RULES_DIR)/$$run.log \
		|| { echo "rules-check: FAIL, no counts in $(RULES_DIR)/$$run.log"; exit 1; }; done; \
	if [ -n "$(RULES_DEFINES)" ]; then \
		cat $(foreach run,$(RULES_RUNS),$(RULES_DIR)/$(run).log) | sed -n 's/$(RULES_LANE_COUNTS)/\1 \2 \3 \4/p' \
		| awk -v runs=$(words $(RULES_RUNS)) '{ for (i = 1; i <= 4; i++) total[i] += $$i; lines++ } \
		END { printf "rules-check: lane order in %d runs, %d dump writes, %d estimator reads, %d host reads of a low half, %d of a high half\n", \
			lines, total[1], total[2], total[3], total[4]; \
		if (lines != runs || total[1] == 0 || total[2] == 0 || total[3] == 0 || total[4] == 0) { print "rules-check: FAIL, a run or an access of the lane order was not checked"; exit 1 } }' \
		|| exit 1; fi; \
	cat $(foreach run,$(RULES_RUNS),$(RULES_DIR)/$(run).log) | sed -n 's/$(RULES_COUNTS)/\1 \2 \3 \4 \5/p' \
		| awk -v runs=$(words $(RULES_RUNS)) -v seconds=$$seconds '{ for (i = 1; i <= 5; i++) total[i] += $$i; lines++ } \
		END { printf "rules-check: %d runs in %d s, %d host reads behind the other lane, %d ZERO_FILL loads, %d ACTIVE_EN loads, %d read launches, %d channel ends\n", \
			lines, seconds, total[1], total[2], total[3], total[4], total[5]; \
		if (lines != runs || total[1] == 0 || total[2] == 0 || total[3] == 0 || total[4] == 0 || total[5] == 0) { print "rules-check: FAIL, a run or a rule was not checked"; exit 1 } \
		print "rules-check: PASS" }'

# RTL copies of the sign-off command's surviving mutants, with the message that must stop the runs
# record_at_fetch lets WAITR pass before the record arrives, so UPDATE_CYC reads short. host_grant_lane
# holds a host read behind the other lane's estimator read, fill_next_lane0 keeps the ZERO_FILL gate open,
# and active_load_on and write_from_idle load ACTIVE_EN in every cycle and the held write data in reads.
# fetch_load_cordic changes no cycle of any run, and cordic-proof below shows why. host_lane_half, for a
# history with one macro a lane, takes a host read's lane from its bank's half of the row. Each survived a
# draw of release 5.0 or 6.0; of release 6.2's survivors, write_from_idle stands for 99 at the 16-channel
# levels and fetch_load_cordic for 104 at both derivatives.
RULES_MUTANTS := record_at_fetch host_grant_lane fill_next_lane0 active_load_on write_from_idle \
	$(if $(RULES_DEFINES),host_lane_half)
RULES_MUTANT_DIR := $(OWN_CASES)
RULES_MESSAGE_record_at_fetch := MISMATCH AHB operations: op [0-9]* (kind 02, addr 0020)
RULES_MESSAGE_host_grant_lane := rules: host read of $(if $(RULES_DEFINES),lane [01] waits while its macro,bank 0 waits while its bank) is idle
RULES_MESSAGE_fill_next_lane0 := rules: ZERO_FILL loads without a fill mark or a write
RULES_MESSAGE_active_load_on := rules: ACTIVE_EN loads without a chirp
RULES_MESSAGE_write_from_idle := rules: held write data loads in the launch of a read
RULES_MESSAGE_host_lane_half := rules: lane [01] macro takes a read where the order gives no access

rules-check-fail: $(RULES_INPUTS)
	@$(foreach mutant,$(RULES_MUTANTS),$(call patched_rtl,rules-check $(mutant),$(RULES_MUTANT_DIR)/mutant_$(mutant).patch,$(RULES_DIR)/$(mutant)); \
		$(call expect_failure,rules-check $(mutant),$(call rules_runs,$(RULES_DIR)/$(mutant)/rtl/*.v,$(RULES_DIR)/$(mutant),$(RULES_RUNS)),$(RULES_MESSAGE_$(mutant)),$(RULES_DIR)/$(mutant)/check.log);)
	@echo "rules-check-fail: PASS, every mutant is caught"

# Proof that the fetch gate's CORDIC term never decides the gate, on cal_est_seq with free inputs
# The equivalence checker leaves draw 103 of both derivatives undecided, in the whole block and in the unit
# alone (mutant103-equiv repeats both trials), so the open solver proves the property of
# tests/formal/cordic_gate.sv, spliced into a copy of the unit, for every state that it reaches from reset.
# With the term redundant, the mutant that drops it opens the gate in the same cycles as the RTL.
PROOF_DIR := $(OWN_OUT)/cordic_proof
PROOF_SECONDS ?= 2400
PROOF_FILES := tests/formal/cordic_gate.sby tests/formal/cordic_gate.sv rtl/cal_clock_gate.v sim/cells/ICGx1_ASAP7_75t_R.v

# $(call cordic_proof,RTL_DIR,OUT)
# The solver pads an hour below 10 with a space, so its time stamp can be preceded by two.
cordic_proof = rm -rf $(2); mkdir -p $(2); \
	awk -v property=tests/formal/cordic_gate.sv '/^endmodule/ { while ((getline line < property) > 0) print line } { print }' \
		$(1)/cal_est_seq.v > $(2)/cal_est_seq.v; \
	cp tests/formal/cordic_gate.sby rtl/cal_clock_gate.v sim/cells/ICGx1_ASAP7_75t_R.v $(2)/; \
	echo "cordic-proof: proving in $(2)"; \
	status=0; (cd $(2) && timeout $(PROOF_SECONDS) sby -f cordic_gate.sby > sby.log 2>&1) || status=$$?; \
	grep -E 'summary: .*(returned|failed assertion)' $(2)/sby.log | sed 's/^SBY  *[0-9:]* \[[a-z_]*\] summary:  */cordic-proof: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(2)/sby.log; then \
		echo "cordic-proof: FAIL, the solver ended with status $$status (124 is a time-out), see $(2)/sby.log"; exit 1; fi; \
	echo "cordic-proof: PASS"

.PHONY: cordic-proof cordic-proof-fail

cordic-proof: $(PROOF_FILES) rtl/cal_est_seq.v
	@$(call cordic_proof,rtl,$(PROOF_DIR)/rtl)

# A copy whose CORDIC takes 31 cycles, which can still count at the END of a pass's last channel
# The solver took 12 to 18 minutes to find that trace.
cordic-proof-fail: $(PROOF_FILES)
	@$(call patched_rtl,cordic-proof cordic_long,$(OWN_CASES)/cordic_long.patch,$(PROOF_DIR)/cordic_long)
	@$(call expect_failure,cordic-proof,$(call cordic_proof,$(PROOF_DIR)/cordic_long/rtl,$(PROOF_DIR)/cordic_long/proof),cordic-proof: .*failed assertion,$(PROOF_DIR)/cordic_long/check.log)

# The equivalence checker's trials on mutant 103, which the proof above stands in for
include tools/trials.mk
