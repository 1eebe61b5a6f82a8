# Abeam-CAL build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_cal.toml
JOBS ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/layout.mk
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
	@echo "make signoff      the whole flow to GDS, the sign-off command and the own checks"
	@echo "make views        LEF, Liberty and SPEF at SS and FF, SDC, netlists and pin file of the routed block, read back"
	@echo "make views-checks-fail  each read-back of the views on its bad inputs"
	@echo "make units-picture  picture of the routed block's units, for the README"
	@echo "make ci           what continuous integration runs"

# reference model and cases
cases:
	$(PYTHON) -m model.cases --out tests/cases

cases-check:
	$(PYTHON) -m model.cases --out build/cases
	diff -r -q tests/cases build/cases --exclude README.rst --exclude bad_floorplan.py --exclude own_checks --exclude views

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.dr5

# function checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# continuous integration, in a flow run of its own
ci:
	FLOW_RUN=ci bash .ci/steps.sh

# sign-off of a whole build
SIGNOFF_OUT := build/signoff/abeam_cal
RECORD ?=

signoff-run: layout
	$(SIGNOFF) run $(CONFIG) -D run=$(FLOW_RUN) -j $(JOBS) --out $(SIGNOFF_OUT) $(RECORD)

signoff: layout views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views-checks-fail || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fail scan-shift OWN_RUN=$(FLOW_RUN) OWN_ODB=$(FLOW_DIR)/9_final.odb \
		OWN_DEF=$(FLOW_DIR)/final.def OWN_NETLIST=$(FLOW_DIR)/final.v OWN_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
		OWN_CHAINS=$(FLOW_DIR)/scan_chains.tsv OWN_CLOCKS=propagated || status=1; \
	echo "signoff: sign-off command and own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status
