# Abeam-CAL build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/$(GRADE).toml
JOBS ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/routed.mk
ifeq ($(FLOW_RUN),eco)
include flow/eco.mk
else
-include flow/layout.mk
endif
-include flow/views.mk
include signoff/own.mk
include signoff/survivors.mk

# The ECO flow serves a later metal-only ECO on a routed base. No layout of the build needs it, so its
# targets are defined only with ECO=1, and CI does not run them.
ECO ?= 0
ifeq ($(ECO),1)
include flow/eco_route.mk
endif

.PHONY: help cases cases-check model-check bench function ci signoff signoff-run

help:
	@echo "make cases        regenerate the cases of every level in tests/cases from the reference model"
	@echo "make model-check  the model's own arithmetic checks"
	@echo "make bench        lock, design and bench checks of the sign-off command"
	@echo "make function     bench, coverage and mutants"
	@echo "make place        synthesis, floorplan, grid, scan swap and placement"
	@echo "make ci-flow      the flow through placement, with the checks of the placed design"
	@echo "make equiv        equivalence of the placed netlist and the RTL"
	@echo "make early        early sign-off of the placed design's constraints and taps"
	@echo "make checks       floorplan and scan targets of the placed design"
	@echo "make signoff      the flow to GDS, the views, the sign-off command and the own checks of every level"
	@echo "                  (GRADE=abeam_cal, abeam_cal_1g2, abeam_cal_12ch or abeam_cal_4ram selects one level for the other targets)"
	@echo "make ECO=1 eco-... the ECO flow, outside the build and CI (eco/README.rst):"
	@echo "make eco-src      a copy of the sources with the patches of eco/ applied, in build/eco/patched"
	@echo "make eco-layout   an ECO of the routed layout to the patched copy, in build/flow/eco"
	@echo "make eco-route-nets  route a metal-only ECO's nets with every other wire held (ECO_ROUTE_PATCHED_DEF, ECO_ROUTE_NETS)"
	@echo "make eco-route-trial  eco-route-nets on a mock change of the routed block"
	@echo "make eco-splice-fail  the ECO splice and its wire comparison on their bad inputs"
	@echo "make eco-bench    lock, design and bench checks of the sign-off command on the patched copy"
	@echo "make eco-cases-check  release 2.0's cases from the patched model against tests/cases"
	@echo "make eco-cases-check-fail  eco-cases-check on a case with one changed read"
	@echo "make views        LEF, Liberty and SPEF at SS and FF, SDC, netlists and pin file of the routed block, read back"
	@echo "make views-checks-fail  each read-back of the views on its bad inputs"
	@echo "make views-commit  the LEF, Liberty, pin file and SDC views of the level into views/LEVEL, for the rebuilt check"
	@echo "make units-picture  picture of the routed block's units, for the README"
	@echo "make landing-check  bus write landings of enable_sweep and fill_irq on the RTL against the recorded ones"
	@echo "make landing-check-fail  landing-check on its bad records"
	@echo "make hold-check   release 3.0's operand hold assertions on every bench run"
	@echo "make hold-check-fail  hold-check on RTL that reads the operands as release 2.1 did"
	@echo "make lockstep     release 3.0 against release 2.1, outputs and registers in every cycle; at abeam_cal_4ram"
	@echo "                  the derivative against release 6.2's abeam_cal, outputs in every cycle and shared registers"
	@echo "make lockstep-fail  lockstep on RTL with one register changed in a few cycles, or at abeam_cal_4ram on the"
	@echo "                  derivative's mutants and the kit's SRAM model"
	@echo "make lockstep-sums  the sha256 sums of release 6.2's rtl/*.v that the four-SRAM lockstep holds rtl/ to"
	@echo "make sram-model-check  the corrected SRAM models write a word over another (sram-model-check-fail: the kit's)"
	@echo "make rules-check  the history's bank order and four load rules on every bench run, record_wait first"
	@echo "make rules-check-fail  rules-check on RTL copies of the sign-off command's surviving mutants"
	@echo "make cordic-proof  proof that the fetch gate's CORDIC term never decides the gate (cordic-proof-fail: its bad copy)"
	@echo "make mutant103-equiv  the equivalence checker's trials on that change, which fail while its verdict is undecided"
	@echo "make slack-classes  setup slack by path class at placement or the tree (SLACK_STAGE=place or cts)"
	@echo "make congestion-map  global-route track use at placement (CONGESTION_STAGE=place or cts), by SRAM channel"
	@echo "make derate-report  the SRAM derate on each history macro's read arc on the final layout"
	@echo "make ir-near      the sign-off drop analysis's worst drop at and around each SRAM"
	@echo "make lef-compare  the level's LEF against abeam_cal's (lef-compare-fail: its bad inputs)"
	@echo "make port-offsets  the port registers' offsets from the mean clock arrival on the final layout"
	@echo "make ci           what continuous integration runs"

# reference model and cases
# Each level's cases are in its folder CASE_DIR_LEVEL (flow/flow.mk). The model counts clk cycles, and only
# the cases that land bus writes in exact cycles depend on the level's clock.
CASE_ARGS_abeam_cal_1g2 := --clk-ns 0.833
CASE_ARGS_abeam_cal_12ch := --channels $(NUM_CHANNELS_abeam_cal_12ch)
# The four-SRAM derivative runs abeam_cal's cases, so it makes none of its own.
CASE_GRADES := $(filter-out abeam_cal_4ram,$(GRADES))

# $(call make_cases,OUT_ROOT): the cases of every level, with tests/cases in place of OUT_ROOT
make_cases = $(foreach grade,$(CASE_GRADES),echo "cases: $(grade) into $(patsubst tests/cases%,$(1)%,$(CASE_DIR_$(grade)))"; \
	$(PYTHON) -m model.cases $(CASE_ARGS_$(grade)) --out $(patsubst tests/cases%,$(1)%,$(CASE_DIR_$(grade))) || exit 1;)

cases:
	@$(call make_cases,tests/cases)

cases-check:
	@$(call make_cases,build/cases)
	diff -r -q tests/cases build/cases --exclude README.rst --exclude bad_floorplan.py --exclude own_checks --exclude views --exclude lockstep

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.dr5

# function checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/$(GRADE)_bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/$(GRADE)_function

# Release 2.1's RTL, as its ECO patch left it, for the proof that release 3.0 started from it
# (release 2.0's fold was proved the same way against release 1.1, commit 9f7a054)
FOLD_COMMIT ?= 569daf2
FOLD_DIR := build/fold/$(FOLD_COMMIT)

$(FOLD_DIR)/ready:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $(FOLD_COMMIT) rtl eco/rtl.patch | tar -x -C $(@D)
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(@D)/eco/rtl.patch
	@touch $@

.PHONY: fold-proof

# Prove a flow run's placed netlist equal to the patched RTL of FOLD_COMMIT
fold-proof: $(FOLD_DIR)/ready
	$(MAKE) --no-print-directory equiv EQUIV_RTL="$(sort $(wildcard $(FOLD_DIR)/rtl/*.v))"

# Release 4.0's RTL (03d796a), for the proof that the 16-channel placed netlist still implements it once
# files are added to rtl/
RELEASE_RTL_COMMIT ?= 03d796a
RELEASE_RTL_DIR := build/release_rtl/$(RELEASE_RTL_COMMIT)

$(RELEASE_RTL_DIR)/ready:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $(RELEASE_RTL_COMMIT) rtl | tar -x -C $(@D)
	@touch $@

.PHONY: release-proof

release-proof: $(RELEASE_RTL_DIR)/ready
	$(if $(filter abeam_cal,$(DESIGN_TOP)),,$(error release-proof: GRADE $(GRADE) is not a 16-channel level))
	$(MAKE) --no-print-directory equiv EQUIV_RTL="$(sort $(wildcard $(RELEASE_RTL_DIR)/rtl/*.v))"

# Release 3.0 in lockstep with release 2.1 on every bench run
# Both designs take the same inputs, and the bench sees release 3.0. The outputs and every register of
# LOCKSTEP_MODULES that release 2.1 has are compared in every cycle.
# Release 2.1's RTL is rtl/ with tests/cases/lockstep/release_2_1.patch applied, so that the check needs no
# history of the repository.
# The four-SRAM derivative runs in lockstep with release 6.2's abeam_cal instead (below).
LOCKSTEP_DIR := $(OWN_OUT)/lockstep

.PHONY: lockstep lockstep-fail lockstep-patch lockstep-sums

ifneq ($(GRADE),abeam_cal_4ram)
LOCKSTEP_MODULES := abeam_cal cal_slot_ctrl cal_lane cal_delay_line cal_frac_filter cal_correlator
LOCKSTEP_PATCH := tests/cases/lockstep/release_2_1.patch
LOCKSTEP_OLD := $(LOCKSTEP_DIR)/release_2_1
# The derivative's top, outside rtl/, holds the wrapper as u_cal and sets its channel count.
LOCKSTEP_LEVEL_TOP := $(filter-out $(wildcard rtl/*.v),$(OWN_RTL))
LOCKSTEP_INPUTS := $(LOCKSTEP_OLD)/ready tests/lockstep.py tests/lockstep_tb.sv $(SRAM_MODELS) $(CELL_MODELS) $(OWN_BENCH) \
	$(LOCKSTEP_LEVEL_TOP) $(foreach run,$(BENCH_RUNS),$(OWN_CASE_DIR)/$(call bench_case,$(run))/stim.hex)

# $(call lockstep_build,RTL_DIR,OUT)
lockstep_build = timeout $(OWN_CHECK_SECONDS) $(PYTHON) tests/lockstep.py --new $(1) --old $(LOCKSTEP_OLD)/rtl \
	--modules $(LOCKSTEP_MODULES) --out $(2)

# $(call lockstep_runs,OUT,RUNS)
lockstep_runs = $(foreach run,$(2),echo "lockstep: $(run) run"; \
	$(call run_simulation,lockstep,$(call simulate_four_state,$(1)/new/*.v $(1)/old/*.v $(1)/lockstep.sv $(LOCKSTEP_LEVEL_TOP) $(SRAM_MODELS) $(OWN_BENCH) tests/lockstep_tb.sv +define+CAL_INSTANCE=$(CAL_INSTANCE),$(CELL_MODELS),lockstep_tb,$(call bench_args,$(run))),$(1)/$(run).log,LOCKSTEP);)

$(LOCKSTEP_OLD)/ready: $(OWN_RTL) $(LOCKSTEP_PATCH)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(LOCKSTEP_PATCH) || { echo "lockstep: FAIL, $(LOCKSTEP_PATCH) does not apply to rtl/"; exit 1; }
	@touch $@

# Write the patch from the repository's history
lockstep-patch:
	@{ echo "Release 2.1's RTL as folded at 1f438a5, against release 3.0's RTL of 03d796a: make lockstep-patch wrote this file with git diff 03d796a 1f438a5 -- rtl/. The fold proof (runs/, \"Release 3.0\") showed 1f438a5's RTL equal to release 2.1's (569daf2 with its eco/rtl.patch)."; \
		echo; git diff 03d796a 1f438a5 -- rtl/; } > $(LOCKSTEP_PATCH)

lockstep: $(LOCKSTEP_INPUTS)
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "lockstep: $(NUM_CHANNELS) channels, the wrapper at $(CAL_INSTANCE)"
	@$(call lockstep_build,$(dir $(firstword $(OWN_RTL))),$(LOCKSTEP_DIR)/design)
	@start=$$(date +%s); $(call lockstep_runs,$(LOCKSTEP_DIR)/design,$(BENCH_RUNS)) \
	echo "lockstep: PASS, $(words $(BENCH_RUNS)) runs in $$(( $$(date +%s) - start )) s without a mismatch"

# RTL copies that change a register of release 2.1 in a few cycles
# read_zero clears the sums of a round's last slot in round 0, term_load inverts the held term of a
# disabled sample, which no output shows, and line_select reads lane 0's slot 3 from the line of slot 4.
LOCKSTEP_MUTANTS := lockstep_read_zero lockstep_term_load lockstep_line_select
LOCKSTEP_LAST_SLOT := $(shell expr $(NUM_CHANNELS) / 2 - 1)
LOCKSTEP_MESSAGE_lockstep_read_zero := lockstep: first mismatch .*: u_lane[01].u_corr.gen_channel\[$(LOCKSTEP_LAST_SLOT)\].sum_state
LOCKSTEP_MESSAGE_lockstep_term_load := lockstep: first mismatch .*: u_lane[01].u_corr.term_b
LOCKSTEP_MESSAGE_lockstep_line_select := lockstep: first mismatch .*: u_lane0.u_filter.x[12]_[iq]

lockstep-fail: $(LOCKSTEP_INPUTS)
	@$(foreach mutant,$(LOCKSTEP_MUTANTS),$(call patched_rtl,lockstep $(mutant),$(OWN_CASES)/$(mutant).patch,$(LOCKSTEP_DIR)/$(mutant)); \
		$(call lockstep_build,$(LOCKSTEP_DIR)/$(mutant)/rtl,$(LOCKSTEP_DIR)/$(mutant)) > $(LOCKSTEP_DIR)/$(mutant)/build.log || { cat $(LOCKSTEP_DIR)/$(mutant)/build.log; exit 1; }; \
		$(call expect_failure,lockstep $(mutant),$(call lockstep_runs,$(LOCKSTEP_DIR)/$(mutant),$(BENCH_RUNS)),$(LOCKSTEP_MESSAGE_$(mutant)),$(LOCKSTEP_DIR)/$(mutant)/check.log);)
	@echo "lockstep-fail: PASS, every mutant is caught"

else
# The four-SRAM derivative in lockstep with abeam_cal of release 6.2, on every bench run, record_wait and
# row_halves
# Both take the same inputs, and the bench sees the derivative. Every output is compared in every cycle of its
# clock, and every register of the modules that both have unchanged. Left out are cal_history's bank and lane
# input registers, which differ by design, the SRAM wrappers, and cal_est_seq, whose register arrays the
# script cannot read.
# Release 6.2's RTL is rtl/*.v, held to the sums in tests/cases/lockstep/release_6_2.sha256, so that the check
# needs no history of the repository.
LOCKSTEP_RELEASE := 241bd79
LOCKSTEP_SUMS := tests/cases/lockstep/release_6_2.sha256
LOCKSTEP_RELEASE_RTL := $(sort $(wildcard rtl/*.v))
LOCKSTEP_MODULES := abeam_cal cal_ahb_bridge cal_ahb_slave cal_coef_bank cal_complex_gain cal_correlator cal_csr \
	cal_delay_line cal_est_cordic cal_est_mac cal_est_regfile cal_estimator cal_frac_filter cal_lane cal_pipe \
	cal_pn_gen cal_reset_sync cal_slot_ctrl cal_sram_128x64 cal_sram_256x32 cal_sync
LOCKSTEP_RUNS := $(BENCH_RUNS) record_wait row_halves
LOCKSTEP_LEVEL_TOP := $(filter %/$(DESIGN_TOP).v,$(OWN_RTL))
# Release 6.2's history banks take the corrected 256x64 model.
LOCKSTEP_MODELS := $(SRAM_MODELS) $(OWN_MODELS)/fakeram_256x64.v
LOCKSTEP_INPUTS := tests/lockstep.py tests/lockstep_tb.sv $(LOCKSTEP_SUMS) $(LOCKSTEP_MODELS) $(CELL_MODELS) $(OWN_BENCH) \
	$(LOCKSTEP_LEVEL_TOP) $(foreach run,$(LOCKSTEP_RUNS),$(OWN_CASE_DIR)/$(call bench_case,$(run))/stim.hex)

# $(call lockstep_build,RTL,OUT)
lockstep_build = timeout $(OWN_CHECK_SECONDS) $(PYTHON) tests/lockstep.py --new $(1) --old $(LOCKSTEP_RELEASE_RTL) \
	--old-sums $(LOCKSTEP_SUMS) --modules $(LOCKSTEP_MODULES) --shared cal_history --new-name $(DESIGN_TOP) \
	--old-name "release 6.2" --new-prefix d4_ --old-prefix r62_ --first-port --out $(2)

# $(call lockstep_run,OUT,RUN,SRAM_MODELS)
lockstep_run = $(call run_simulation,lockstep,$(call simulate_four_state,$(1)/new/*.v $(1)/old/*.v $(1)/lockstep.sv \
	$(LOCKSTEP_LEVEL_TOP) $(3) $(OWN_BENCH) tests/lockstep_tb.sv +define+CAL_INSTANCE=$(CAL_INSTANCE),$(CELL_MODELS),lockstep_tb,$(call bench_args,$(2))),$(1)/$(2).log,LOCKSTEP)

# Add up the cycles and comparisons of the runs' logs
# $(call lockstep_counts,LOGS)
lockstep_counts = cat $(1) | sed -n 's/^lockstep: .* run, \([0-9]*\) cycles, \([0-9]*\) comparisons, 0 mismatches$$/\1 \2/p' \
	| awk '{ cycles += $$1; comparisons += $$2; runs++ } END { printf "%d runs, %d cycles, %d comparisons", runs, cycles, comparisons }'

lockstep: $(LOCKSTEP_INPUTS)
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "lockstep: $(DESIGN_TOP) against release 6.2, the wrapper at $(CAL_INSTANCE)"
	@$(call lockstep_build,$(OWN_RTL),$(LOCKSTEP_DIR)/design)
	@start=$$(date +%s); $(foreach run,$(LOCKSTEP_RUNS),echo "lockstep: $(run) run"; $(call lockstep_run,$(LOCKSTEP_DIR)/design,$(run),$(LOCKSTEP_MODELS));) \
	echo "lockstep: PASS, $$($(call lockstep_counts,$(foreach run,$(LOCKSTEP_RUNS),$(LOCKSTEP_DIR)/design/$(run).log))) in $$(( $$(date +%s) - start )) s without a mismatch"

# Write the sums from the repository's history
lockstep-sums:
	@rm -rf $(LOCKSTEP_DIR)/release_6_2
	@mkdir -p $(LOCKSTEP_DIR)/release_6_2
	@git archive $(LOCKSTEP_RELEASE) rtl | tar -x -C $(LOCKSTEP_DIR)/release_6_2
	@{ echo "# Release 6.2's RTL, rtl/*.v of $(LOCKSTEP_RELEASE): make lockstep-sums GRADE=$(GRADE) wrote this file with sha256sum."; \
		cd $(LOCKSTEP_DIR)/release_6_2 && sha256sum rtl/*.v; } > $(LOCKSTEP_SUMS)
	@echo "lockstep-sums: $$(grep -vc '^#' $(LOCKSTEP_SUMS)) files of $(LOCKSTEP_RELEASE) in $(LOCKSTEP_SUMS)"

# Bad inputs
# The release's copy takes the derivative's cal_history.v. half_select returns the other half of the row to a
# host read, grant_early grants the estimator's read in a cycle of a dump write to its lane, and kit_model
# takes the kit's model of the 256x128 macro, which ORs a written word into the old one. Each mutant runs on
# every run, and the runs that catch it are listed in caught.txt.
LOCKSTEP_MUTANTS := lockstep4_half_select lockstep4_grant_early lockstep4_kit_model
LOCKSTEP_RTL_lockstep4_half_select := $(LOCKSTEP_DIR)/lockstep4_half_select/rtl
LOCKSTEP_RTL_lockstep4_grant_early := $(LOCKSTEP_DIR)/lockstep4_grant_early/rtl
LOCKSTEP_RTL_lockstep4_kit_model := $(OWN_RTL)
LOCKSTEP_MODELS_lockstep4_kit_model := $(patsubst $(OWN_MODELS)/$(HISTORY_MACRO).v,$(KIT_VERILOG)/$(HISTORY_MACRO).v,$(LOCKSTEP_MODELS))
LOCKSTEP_CAUGHT := lockstep: first port mismatch in

# $(call lockstep_mutant,MUTANT): every run on the mutant, passing when a port mismatch stops one
lockstep_mutant = dir=$(LOCKSTEP_DIR)/$(1); caught=""; \
	$(call lockstep_build,$(LOCKSTEP_RTL_$(1)),$$dir) > $$dir/build.log || { cat $$dir/build.log; exit 1; }; \
	$(foreach run,$(LOCKSTEP_RUNS),if ( $(call lockstep_run,$(LOCKSTEP_DIR)/$(1),$(run),$(or $(LOCKSTEP_MODELS_$(1)),$(LOCKSTEP_MODELS))) ) > /dev/null 2>&1; then :; \
		elif grep -q '$(LOCKSTEP_CAUGHT)' $$dir/$(run).log; then caught="$$caught $(run)"; \
		else echo "lockstep-fail: $(1) stops the $(run) run without a port mismatch, see $$dir/$(run).log"; exit 1; fi;) \
	[ -n "$$caught" ] || { echo "lockstep-fail: $(1) passed every run, see $$dir"; exit 1; }; \
	echo "$(1):$$caught" >> $(LOCKSTEP_DIR)/caught.txt; set -- $$caught; \
	echo "lockstep-fail: $(1) is caught by $$(echo $$caught | wc -w) of $(words $(LOCKSTEP_RUNS)) runs:$$caught"; \
	echo "lockstep-fail: $(1), $$1 run: $$(grep -m1 '$(LOCKSTEP_CAUGHT)' $$dir/$$1.log)"

lockstep-fail: $(LOCKSTEP_INPUTS)
	@rm -rf $(LOCKSTEP_DIR)/changed_release $(LOCKSTEP_DIR)/caught.txt
	@mkdir -p $(LOCKSTEP_DIR)/changed_release
	@cp $(LOCKSTEP_RELEASE_RTL) $(LOCKSTEP_DIR)/changed_release/
	@cp $(filter %/cal_history.v,$(OWN_RTL)) $(LOCKSTEP_DIR)/changed_release/
	@$(call expect_failure,lockstep sums,timeout $(OWN_CHECK_SECONDS) $(PYTHON) tests/lockstep.py --new $(OWN_RTL) --old $(LOCKSTEP_DIR)/changed_release \
		--old-sums $(LOCKSTEP_SUMS) --old-name "release 6.2" --modules abeam_cal --out $(LOCKSTEP_DIR)/changed_release/out,lockstep: FAIL.*cal_history.v is not release 6.2,$(LOCKSTEP_DIR)/changed_release/check.log)
	@$(foreach mutant,$(filter-out lockstep4_kit_model,$(LOCKSTEP_MUTANTS)),$(call patched_rtl,lockstep $(mutant),$(OWN_CASES)/$(mutant).patch,$(LOCKSTEP_DIR)/$(mutant));)
	@rm -rf $(LOCKSTEP_DIR)/lockstep4_kit_model
	@mkdir -p $(LOCKSTEP_DIR)/lockstep4_kit_model
	@start=$$(date +%s); $(foreach mutant,$(LOCKSTEP_MUTANTS),$(call lockstep_mutant,$(mutant));) \
	echo "lockstep-fail: PASS, every mutant is caught, in $$(( $$(date +%s) - start )) s"
endif

# Corrected SRAM models against the kit's
# A word written over another must read back as written, and so must zero written over all ones. The kit's
# models OR a written word into the old one, so each fails in place of its corrected copy.
SRAM_MODEL_DIR := $(OWN_OUT)/sram_model
SRAM_MODEL_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_MODEL_FILES := $(foreach macro,$(SRAM_MODEL_MACROS),$(OWN_MODELS)/$(macro).v)

# $(call sram_model_run,MODELS,LOG)
sram_model_run = $(call run_simulation,sram-model,$(call simulate_four_state,$(1) tests/sram_model_tb.sv,,sram_model_tb,),$(2),SRAM_MODEL)

.PHONY: sram-model-check sram-model-check-fail

sram-model-check: $(SRAM_MODEL_FILES) tests/sram_model_tb.sv
	@mkdir -p $(SRAM_MODEL_DIR)
	@$(call sram_model_run,$(SRAM_MODEL_FILES),$(SRAM_MODEL_DIR)/corrected.log)
	@echo "sram-model-check: PASS, $(words $(SRAM_MODEL_MACROS)) corrected models"

sram-model-check-fail: $(SRAM_MODEL_FILES) tests/sram_model_tb.sv
	@$(foreach macro,$(SRAM_MODEL_MACROS),$(call expect_failure,sram-model $(macro),$(call sram_model_run,$(patsubst $(OWN_MODELS)/$(macro).v,$(KIT_VERILOG)/$(macro).v,$(SRAM_MODEL_FILES)),$(SRAM_MODEL_DIR)/kit_$(macro).log),sram-model: $(macro) word 5a reads .* after two writes,$(SRAM_MODEL_DIR)/kit_$(macro).check);)
	@echo "sram-model-check-fail: PASS, the kit's model of each macro fails"

ifeq ($(ECO),1)
# ECO: a copy of the sources with the patches of eco/, for an ECO of the routed layout
# The copy holds its own cases, which the ECO's own checks read (ECO_OWN).
ECO_SRC := build/eco/patched
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tests/*.sv model/*.py))

.PHONY: eco-src eco-layout

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "patches: $(ECO_PATCHES)"; sha256sum $(ECO_SOURCES) $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources or patches changed"; fi

$(ECO_SRC)/ready: $(ECO_SRC)/inputs.sha
	@echo "eco: patching a copy of the sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp tests/*.sv $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "eco: making the cases with the patched model"
	@cd $(ECO_SRC) && $(PYTHON) -m model.cases --out tests/cases > cases.log 2>&1 || { tail -5 cases.log; exit 1; }
	@touch $@

eco-src: $(ECO_SRC)/ready

# The ECO's runs read the patched copy, so it is made in a call of its own first
eco-layout: eco-src
	$(MAKE) --no-print-directory layout FLOW_RUN=eco

# Function checks of the sign-off command on the patched copy, its cases included
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_CASES_CHECK = $(PYTHON) signoff/scripts/eco_cases_check.py --base tests/cases
ECO_CASES_FAIL := build/eco/cases_fail

.PHONY: eco-bench eco-cases-check eco-cases-check-fail

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

# Release 2.0's cases as the patched model makes them, against tests/cases
eco-cases-check: eco-src
	@$(ECO_CASES_CHECK) --eco $(ECO_CASES)

# The bad copy of idle expects other data from its first read that is not of ID
eco-cases-check-fail: eco-src
	@$(PYTHON) tests/cases/own_checks/changed_case.py --eco $(ECO_CASES) --case idle --out $(ECO_CASES_FAIL)
	@$(call expect_failure,eco-cases-check,$(ECO_CASES_CHECK) --eco $(ECO_CASES_FAIL) --cases idle,eco-cases-check: FAIL.*/idle/ops.hex line [0-9]*: op at,$(ECO_CASES_FAIL)/check.log)

# A later ECO's sign-off configuration, on signoff/abeam_cal_eco.limits.toml
ECO_CONFIG ?= signoff/abeam_cal_eco.toml
endif

# continuous integration, in a flow run of its own
ci:
	FLOW_RUN=ci bash .ci/steps.sh

# sign-off of the whole build
RECORD ?=
SIGNOFF_OUT ?= build/signoff/$(GRADE)
ECO_SIGNOFF_OUT := build/signoff/abeam_cal_eco
OWN_LAYOUT = OWN_RUN=$(FLOW_RUN) OWN_ODB=$(FLOW_DIR)/9_final.odb OWN_DEF=$(FLOW_DIR)/final.def OWN_NETLIST=$(FLOW_DIR)/final.v \
	OWN_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef OWN_CHAINS=$(FLOW_DIR)/scan_chains.tsv OWN_CLOCKS=propagated
# The ECO's own checks take the patched copy's RTL, bench, test benches and cases
ECO_OWN = OWN_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" OWN_BENCH=$(ECO_SRC)/tb/abeam_cal_tb.sv \
	OWN_TESTS=$(ECO_SRC)/tests OWN_CASE_DIR=$(ECO_SRC)/tests/cases

.PHONY: signoff-run signoff-base signoff-eco

signoff-run: layout
	$(SIGNOFF) run $(CONFIG) -D run=$(FLOW_RUN) -j $(JOBS) --out $(SIGNOFF_OUT) $(RECORD)

# The proof of the fetch gate's CORDIC term is on cal_est_seq with free inputs, the same unit at every
# level, so it runs once, with the derivative whose draw it answers.
OWN_LEVEL_CHECKS_abeam_cal_12ch := cordic-proof cordic-proof-fail
# The four-SRAM derivative is a drop-in for abeam_cal, so its LEF is compared with abeam_cal's.
OWN_LEVEL_CHECKS_abeam_cal_4ram := lef-compare lef-compare-fail

signoff-base: layout views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views-checks-fail || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fail landing-check-fail full-scan-fail $(OWN_PIN_CHECK)-fail \
		spare-distance spare-distance-fail hold-check hold-check-fail lockstep lockstep-fail rules-check rules-check-fail \
		sram-model-check sram-model-check-fail \
		$(OWN_LEVEL_CHECKS_$(GRADE)) $(OWN_LAYOUT) || status=1; \
	echo "signoff: $(FLOW_RUN): sign-off command and own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

ifeq ($(ECO),1)
# The ECO's runs read the patched copy, so it is made in a call of its own first
signoff-eco: eco-src
	@status=0; \
	$(MAKE) --no-print-directory layout views FLOW_RUN=eco || exit 1; \
	$(MAKE) --no-print-directory signoff-run FLOW_RUN=eco CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks eco-wires gds-layers gds-layers-fail FLOW_RUN=eco OWN_RUN=eco \
		OWN_ODB=build/flow/eco/9_final.odb OWN_DEF=build/flow/eco/final.def OWN_NETLIST=build/flow/eco/final.v \
		OWN_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/TT.spef OWN_CHAINS=build/flow/eco/scan_chains.tsv OWN_CLOCKS=propagated \
		$(ECO_OWN) || status=1; \
	echo "signoff: eco: sign-off command and own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status
endif

# Both speed grades and the derivative are signed off, each as one layout. signoff-eco serves a later
# metal-only ECO on a routed base, once eco/ holds that ECO's patches and change script and signoff/ its
# configuration.
.PHONY: signoff-grades

# The levels run side by side, each with JOBS and THREADS of its own and its output in
# build/signoff/GRADE.log, once the inputs that they share are made.
signoff-grades: $(CELL_MODELS) $(SRAM_MODELS)
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for grade in $(GRADES); do \
		echo "signoff: $$grade started, output in build/signoff/$$grade.log"; \
		$(MAKE) --no-print-directory signoff-base GRADE=$$grade > build/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do \
		echo "signoff: $$grade:"; grep -E '^SIGNOFF |^signoff: |FAIL' build/signoff/$$grade.log | tail -20; \
	done; \
	echo "signoff: levels $(GRADES): $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

signoff: signoff-grades
