# Abeam-CAL build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/abeam_cal.toml
JOBS ?= 8

.DEFAULT_GOAL := help

include flow/flow.mk

.PHONY: help cases cases-check model-check bench function ci signoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  the model's own arithmetic checks"
	@echo "make bench        lock, design and bench checks of the sign-off command"
	@echo "make function     bench, coverage and mutants"
	@echo "make place        synthesis, floorplan, grid, scan swap and placement"
	@echo "make ci           what continuous integration runs"

# reference model and cases
cases:
	$(PYTHON) -m model.cases --out tests/cases

cases-check:
	$(PYTHON) -m model.cases --out build/cases
	diff -r -q tests/cases build/cases --exclude README.rst

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.dr5

# function checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# continuous integration
ci:
	bash .ci/steps.sh
