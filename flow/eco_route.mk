# Abeam-CAL routing of a metal-only ECO

# The patched DEF holds the ECO's connections, and the net list names the nets whose wires the ECO
# destroyed, one a line as the DEF writes them. The base is the routed DEF that the ECO started from.
ECO_ROUTE_PATCHED_DEF ?= $(FLOW_DIR)/eco_route/patched.def
ECO_ROUTE_NETS ?= $(FLOW_DIR)/eco_route/nets.txt
ECO_ROUTE_BASE_DEF ?= $(FLOW_DIR)/final.def
ECO_ROUTE_DIR ?= $(FLOW_DIR)/eco_route
ECO_ROUTE_THREADS ?= 4
ECO_ROUTE_SECONDS ?= 1800
ECO_ROUTE_TRIAL_DIR := $(FLOW_DIR)/eco_route_trial
ECO_SPLICE_CASE := tests/cases/own_checks/eco_wires
ECO_SPLICE_FAIL_DIR := $(FLOW_DIR)/eco_splice_fail

.PHONY: eco-route-nets eco-route-trial eco-splice-fail

# Route the listed nets with every other wire held, splice them into the patched DEF, compare the result
# with the base and read it back: $(call eco_route_nets,PATCHED_DEF,NETS,DIR,BASE_DEF)
eco_route_nets = set -o pipefail; \
	test -s $(1) || { echo "eco-route: no patched DEF at $(1)"; exit 1; }; \
	test -s $(2) || { echo "eco-route: no net list at $(2)"; exit 1; }; \
	test -s $(4) || { echo "eco-route: no base DEF at $(4)"; exit 1; }; \
	mkdir -p $(3); rm -f $(3)/routed.def $(3)/final.def; \
	echo "eco-route: routing the $$(grep -c . $(2)) nets of $(2) on $(ECO_ROUTE_THREADS) threads"; \
	start=$$(date +%s%N); status=0; \
	env ECO_PATCHED_DEF=$(1) ECO_NETS=$(2) ECO_ROUTED_DEF=$(3)/routed.def ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
		timeout $(ECO_ROUTE_SECONDS) $(call run_layout,flow/eco_route.tcl,$(3)/eco_route.log) || status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	grep -h '^eco_route:\|^Error' $(3)/eco_route.log; \
	echo "eco-route: the stage took $$((tenths / 10)).$$((tenths % 10)) s and ended with status $$status (124 is a time-out)"; \
	[ $$status -eq 0 ] && test -s $(3)/routed.def || exit 1; \
	$(PYTHON) flow/eco_splice.py --patched $(1) --routed $(3)/routed.def --nets $(2) --out $(3)/final.def || exit 1; \
	$(PYTHON) flow/eco_splice.py --check $(4) $(3)/final.def $(2) | tee $(3)/check.log || exit 1; \
	status=0; env ECO_FINAL_DEF=$(3)/final.def ECO_NETS=$(2) \
		timeout $(ECO_ROUTE_SECONDS) $(call run_layout,flow/eco_readback.tcl,$(3)/readback.log) || status=$$?; \
	grep -h '^readback:\|^Error' $(3)/readback.log; \
	[ $$status -eq 0 ] || { echo "eco-route: the read-back of $(3)/final.def ended with status $$status"; exit 1; }

eco-route-nets:
	@$(call eco_route_nets,$(ECO_ROUTE_PATCHED_DEF),$(ECO_ROUTE_NETS),$(ECO_ROUTE_DIR),$(ECO_ROUTE_BASE_DEF))

# Trial on a mock change of the base: about 30 nets lose their wires and two of them swap an input pin
eco-route-trial: $(ECO_ROUTE_BASE_DEF)
	@mkdir -p $(ECO_ROUTE_TRIAL_DIR)
	@echo "eco-route-trial: mock change of $(ECO_ROUTE_BASE_DEF)"
	@env ECO_BASE_DEF=$(ECO_ROUTE_BASE_DEF) ECO_PATCHED_DEF=$(ECO_ROUTE_TRIAL_DIR)/patched.def ECO_NETS=$(ECO_ROUTE_TRIAL_DIR)/nets.txt \
		timeout $(ECO_ROUTE_SECONDS) $(call run_layout,tests/cases/own_checks/eco_route_mock.tcl,$(ECO_ROUTE_TRIAL_DIR)/mock.log) \
		|| { tail -5 $(ECO_ROUTE_TRIAL_DIR)/mock.log; exit 1; }
	@grep -h '^mock:' $(ECO_ROUTE_TRIAL_DIR)/mock.log
	@$(call eco_route_nets,$(ECO_ROUTE_TRIAL_DIR)/patched.def,$(ECO_ROUTE_TRIAL_DIR)/nets.txt,$(ECO_ROUTE_TRIAL_DIR),$(ECO_ROUTE_BASE_DEF))
	@echo "eco-route-trial: GDS of the final DEF"
	@status=0; timeout $(ECO_ROUTE_SECONDS) $(PYTHON_EXE) flow/gds.py --def $(ECO_ROUTE_TRIAL_DIR)/final.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '^fakeram' --out $(ECO_ROUTE_TRIAL_DIR)/final.gds > $(ECO_ROUTE_TRIAL_DIR)/gds.log 2>&1 || status=$$?; \
	grep -h '^gds: wrote\|^gds: no' $(ECO_ROUTE_TRIAL_DIR)/gds.log; \
	[ $$status -eq 0 ] || { tail -3 $(ECO_ROUTE_TRIAL_DIR)/gds.log; echo "eco-route-trial: FAIL, the GDS stream ended with status $$status"; exit 1; }; \
	if grep -i '^warning.*via' $(ECO_ROUTE_TRIAL_DIR)/gds.log; then echo "eco-route-trial: FAIL, the GDS stream warns of vias"; exit 1; fi; \
	echo "eco-route-trial: $$(grep -ci '^warning' $(ECO_ROUTE_TRIAL_DIR)/gds.log) warnings in the GDS stream, none of vias"
	@$(call expect_failure,eco-route,{ cat $(ECO_ROUTE_TRIAL_DIR)/nets.txt; echo no_such_net; } > $(ECO_ROUTE_TRIAL_DIR)/fail/nets.txt && \
		env ECO_PATCHED_DEF=$(ECO_ROUTE_TRIAL_DIR)/patched.def ECO_NETS=$(ECO_ROUTE_TRIAL_DIR)/fail/nets.txt \
		ECO_ROUTED_DEF=$(ECO_ROUTE_TRIAL_DIR)/fail/routed.def ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
		timeout $(ECO_ROUTE_SECONDS) $(call run_layout,flow/eco_route.tcl,/dev/stdout),eco_route: 1 listed nets are not in,$(ECO_ROUTE_TRIAL_DIR)/fail/eco_route.log)
	@echo "eco-route-trial: PASS"

# The splice and its comparison on their bad inputs
# In moved.def an unlisted net has a segment one track off and a cell one site off, and the routed
# DEF of the splice lacks a listed net or is cut short.
eco-splice-fail:
	@mkdir -p $(ECO_SPLICE_FAIL_DIR)
	@$(call expect_failure,eco-check,$(PYTHON) flow/eco_splice.py --check $(ECO_SPLICE_CASE)/base.def $(ECO_SPLICE_CASE)/moved.def $(ECO_SPLICE_CASE)/nets.txt,eco_check: FAIL.* wiring of 1 unlisted nets differs: n_held,$(ECO_SPLICE_FAIL_DIR)/check_unlisted.log)
	@$(call expect_failure,eco-check,$(PYTHON) flow/eco_splice.py --check $(ECO_SPLICE_CASE)/base.def $(ECO_SPLICE_CASE)/moved.def $(ECO_SPLICE_CASE)/nets.txt,eco_check: FAIL.* COMPONENTS: 1 entries differ.* u_c,$(ECO_SPLICE_FAIL_DIR)/check_components.log)
	@$(call expect_failure,eco-splice,$(PYTHON) flow/eco_splice.py --patched $(ECO_SPLICE_CASE)/base.def --routed $(ECO_SPLICE_CASE)/moved.def --nets $(ECO_SPLICE_CASE)/nets_missing.txt --out $(ECO_SPLICE_FAIL_DIR)/final.def,eco_splice: FAIL.* 1 listed nets are not in $(ECO_SPLICE_CASE)/moved.def,$(ECO_SPLICE_FAIL_DIR)/splice_missing.log)
	@head -n -3 $(ECO_SPLICE_CASE)/moved.def > $(ECO_SPLICE_FAIL_DIR)/short.def
	@$(call expect_failure,eco-splice,$(PYTHON) flow/eco_splice.py --patched $(ECO_SPLICE_CASE)/base.def --routed $(ECO_SPLICE_FAIL_DIR)/short.def --nets $(ECO_SPLICE_CASE)/nets.txt --out $(ECO_SPLICE_FAIL_DIR)/final.def,eco_splice: FAIL.*short.def: section NETS has no END,$(ECO_SPLICE_FAIL_DIR)/splice_short.log)
	@echo "eco-splice-fail: PASS, the splice and its comparison fail on every bad input"
