# Abeam-CAL build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_cal.toml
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

.PHONY: help cases cases-check model-check bench function ci signoff signoff-run

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  the model's own arithmetic checks"
	@echo "make bench        lock, design and bench checks of the sign-off command"
	@echo "make function     bench, coverage and mutants"
	@echo "make place        synthesis, floorplan, grid, scan swap and placement"
	@echo "make ci-flow      the flow through placement, with the checks of the placed design"
	@echo "make equiv        equivalence of the placed netlist and the RTL"
	@echo "make early        early sign-off of the placed design's constraints and taps"
	@echo "make checks       floorplan and scan targets of the placed design"
	@echo "make signoff      release 1.0 and its ECO: the flow to GDS, the sign-off command and the own checks of each"
	@echo "make eco-src      the release 1.1 copy of the sources, patched, with its cases, in build/eco/src"
	@echo "make eco-function lock, design, bench, coverage, mutants and faults of release 1.1"
	@echo "make eco-layout   the ECO of the release layout to the patched RTL, in build/flow/eco"
	@echo "make eco-views    the hand-off views of the ECO layout, read back"
	@echo "make eco-except   the frozen check's exceptions, from the ECO's logic report"
	@echo "make eco-check-fail FLOW_RUN=eco  the ECO's endpoint check on a bad netlist, which must fail"
	@echo "make views        LEF, Liberty and SPEF at SS and FF, SDC, netlists and pin file of the routed block, read back"
	@echo "make views-checks-fail  each read-back of the views on its bad inputs"
	@echo "make units-picture  picture of the routed block's units, for the README"
	@echo "make ci           what continuous integration runs"

# reference model and cases
cases:
	$(PYTHON) -m model.cases --out tests/cases

cases-check:
	$(PYTHON) -m model.cases --out build/cases
	diff -r -q tests/cases build/cases --exclude README.rst --exclude bad_floorplan.py --exclude own_checks --exclude views --exclude eco

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.dr5

# function checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# release 1.1: the ECO's copy of the sources, patched, with its cases made by its model
# The bench of the copy reads its cases from the copy. ECO_RTL_PATCH= leaves the RTL as in release 1.0.
ECO_CONFIG := signoff/abeam_cal_eco.toml
ECO_SRC := build/eco/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES = $(ECO_RTL_PATCH) eco/model.patch eco/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tests/*.sv model/*.py))

.PHONY: eco-src eco-model-check eco-bench eco-function eco-layout eco-views

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "patches: $(strip $(ECO_PATCHES))"; sha256sum $(ECO_SOURCES) $(ECO_PATCHES); } > $@.new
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

eco-model-check: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m model.selftest && $(PYTHON) -m model.dr5

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) --out build/signoff/eco_function

# The ECO's runs read the patched copy, so it is made in a call of its own first
eco-layout: eco-src
	$(MAKE) --no-print-directory layout FLOW_RUN=eco

eco-views: eco-layout
	$(MAKE) --no-print-directory views FLOW_RUN=eco

# continuous integration, in a flow run of its own
ci:
	FLOW_RUN=ci bash .ci/steps.sh

# sign-off of a whole build, release 1.0 (FLOW_RUN=channels16) or its ECO (FLOW_RUN=eco)
RECORD ?=
ifeq ($(FLOW_RUN),eco)
RUN_CONFIG := $(ECO_CONFIG)
SIGNOFF_OUT := build/signoff/abeam_cal_eco
RUN_OWN_INPUTS = OWN_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" OWN_BENCH=$(ECO_SRC)/tb/abeam_cal_tb.sv \
	OWN_TESTS=$(ECO_SRC)/tests OWN_CASE_DIR=$(ECO_SRC)/tests/cases
RUN_CHECKS := eco-except-check eco-check-fail
else
RUN_CONFIG := $(CONFIG)
SIGNOFF_OUT := build/signoff/abeam_cal
RUN_OWN_INPUTS =
RUN_CHECKS :=
endif

.PHONY: signoff-run signoff-one eco-except eco-except-check

signoff-run: layout
	$(SIGNOFF) run $(RUN_CONFIG) -D run=$(FLOW_RUN) -j $(JOBS) --out $(SIGNOFF_OUT) $(RECORD)

signoff-one: layout views
	@status=0; \
	$(if $(RUN_CHECKS),$(MAKE) --no-print-directory $(RUN_CHECKS) || status=1;) \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views-checks-fail || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fail scan-shift OWN_RUN=$(FLOW_RUN) OWN_ODB=$(FLOW_DIR)/9_final.odb \
		OWN_DEF=$(FLOW_DIR)/final.def OWN_NETLIST=$(FLOW_DIR)/final.v OWN_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
		OWN_CHAINS=$(FLOW_DIR)/scan_chains.tsv OWN_CLOCKS=propagated $(RUN_OWN_INPUTS) || status=1; \
	echo "signoff: $(FLOW_RUN): sign-off command and own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# Both configurations, release 1.0 first, whose routed database is the ECO's start
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-one FLOW_RUN=channels16 || status=1; \
	$(MAKE) --no-print-directory eco-src && $(MAKE) --no-print-directory signoff-one FLOW_RUN=eco || status=1; \
	echo "signoff: release 1.0 and its ECO $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# The frozen check's exceptions: the cells that the ECO swept, from its logic report
ECO_REPORT := build/flow/eco/reports/eco_logic.rpt
ECO_FAIL := build/flow/eco/eco_fail

eco-except:
	$(PYTHON) flow/eco_except.py --report $(ECO_REPORT) --config $(ECO_CONFIG)

# The list must be the report's, and a list that lacks a row of names must fail
eco-except-check:
	@$(PYTHON) flow/eco_except.py --check --report $(ECO_REPORT) --config $(ECO_CONFIG)
	@mkdir -p $(ECO_FAIL)
	@awk '!done && /^    "/ { done = 1; next } { print }' $(ECO_CONFIG) > $(ECO_FAIL)/stale.toml
	@$(call expect_failure,eco-except,$(PYTHON) flow/eco_except.py --check --report $(ECO_REPORT) --config $(ECO_FAIL)/stale.toml,eco-except: FAIL,$(ECO_FAIL)/except.log)
