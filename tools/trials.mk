# Equivalence checker trials on mutant 103

# The copy drops the CORDIC term from the fetch load of cal_est_seq. Each trial proves its synthesized
# netlist against a reference of the RTL, on the whole block and on the unit alone, and passes only on a
# proof. An undecided verdict, a time-out or a difference fails the trial and the target, since the open
# solver's proof (cordic-proof) then has to stand in for the checker.
TRIAL_PATCH := tests/cases/own_checks/mutant_fetch_load_cordic.patch
TRIAL_DIR := $(OWN_OUT)/mutant103_equiv
TRIAL_THREADS ?= 4
TRIALS := block unit

TRIAL_SECONDS_block ?= 600
TRIAL_TOP_block := $(DESIGN_TOP)
TRIAL_CLOCKS_block := clk hclk
TRIAL_RESET_block := rst_n: 0, hresetn: 0
TRIAL_FILES_block := $(notdir $(OWN_RTL))
TRIAL_PARAMETERS_block := $(if $(filter abeam_cal,$(DESIGN_TOP)),-G NUM_CHANNELS=$(NUM_CHANNELS))

TRIAL_SECONDS_unit ?= 300
TRIAL_TOP_unit := cal_est_seq
TRIAL_CLOCKS_unit := clk
TRIAL_RESET_unit := rst_n: 0
TRIAL_FILES_unit := cal_est_seq.v cal_clock_gate.v
TRIAL_PARAMETERS_unit := -G NUM_CHANNELS=$(NUM_CHANNELS)

# $(call trial_run,TRIAL)
# The checker refuses paths through symbolic links and inputs in its working folder, so each trial runs
# in the real folder with its inputs one folder below. The checker's own budget is the time-out, and the
# time-out of the call adds a minute for reading and writing.
trial_run = work=$$(realpath $(TRIAL_DIR))/$(1); rm -rf $$work; mkdir -p $$work/inputs; \
	echo "mutant103-equiv: $(1): reference of $(TRIAL_TOP_$(1)) from the RTL"; \
	$(SYNTHESIS_TOOL) ref --top $(TRIAL_TOP_$(1)) $(TRIAL_PARAMETERS_$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $$work/inputs/findings.txt -o $$work/inputs/reference.v \
		$(addprefix $(abspath $(TRIAL_DIR))/rtl/,$(TRIAL_FILES_$(1))) > $$work/reference.log 2>&1 \
		|| { echo "mutant103-equiv: $(1): FAIL, no reference, see $$work/reference.log"; exit 1; }; \
	echo "mutant103-equiv: $(1): synthesis of the copy"; \
	$(SYNTHESIS_TOOL) --top $(TRIAL_TOP_$(1)) $(TRIAL_PARAMETERS_$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--period $(CORE_PERIOD_PS) --same-polarity --registers keep --threads $(TRIAL_THREADS) \
		--stages $$work/inputs/stages -o $$work/inputs/copy.v \
		$(addprefix $(abspath $(TRIAL_DIR))/copy/rtl/,$(TRIAL_FILES_$(1))) > $$work/synthesis.log 2>&1 \
		|| { echo "mutant103-equiv: $(1): FAIL, the copy did not synthesize, see $$work/synthesis.log"; exit 1; }; \
	sed -e "s|@TOP@|$(TRIAL_TOP_$(1))|g" -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(TRIAL_CLOCKS_$(1)))|" -e "s|@RESET@|$(TRIAL_RESET_$(1))|" \
		-e "s|@THREADS@|$(TRIAL_THREADS)|" \
		-e "s|@SECONDS@|$(TRIAL_SECONDS_$(1))|" tools/trial.yaml > $$work/job.yaml; \
	echo "mutant103-equiv: $(1): checking in $$work, $(TRIAL_SECONDS_$(1)) s at most"; \
	start=$$(date +%s); status=0; \
	(cd $$work && timeout $$(( $(TRIAL_SECONDS_$(1)) + 60 )) $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
		0) verdict="proved equivalent";; \
		1) verdict="not equivalent";; \
		2) verdict="undecided";; \
		124) verdict="timed out";; \
		*) verdict="refused or stopped";; \
	esac; \
	echo "mutant103-equiv: $(1): $$verdict after $$seconds s (exit $$status): $$(grep -h -m1 'Verdict' $$work/eqcheck.out)" \
		| tee -a $(TRIAL_DIR)/verdicts.txt; \
	[ $$status -eq 0 ]

.PHONY: mutant103-equiv

# Run both trials, also after a failed one, and fail when either has no proof
mutant103-equiv: $(OWN_RTL) $(TRIAL_PATCH) tools/trial.yaml
	@rm -rf $(TRIAL_DIR)
	@mkdir -p $(TRIAL_DIR)/rtl
	@cp $(OWN_RTL) $(TRIAL_DIR)/rtl/
	@$(call patched_rtl,mutant103-equiv,$(TRIAL_PATCH),$(TRIAL_DIR)/copy)
	@failed=0; \
	$(foreach trial,$(TRIALS),( $(call trial_run,$(trial)) ) || failed=$$(( failed + 1 ));) \
	if [ $$failed -ne 0 ]; then \
		echo "mutant103-equiv: FAIL, $$failed of $(words $(TRIALS)) trials ended without a proof, see $(TRIAL_DIR)/verdicts.txt"; exit 1; fi; \
	echo "mutant103-equiv: PASS, the copy is proved equivalent in every trial"
