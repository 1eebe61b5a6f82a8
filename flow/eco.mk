# Abeam-CAL ECO on the routed release

RELEASE_RUN ?= channels16
RELEASE_DIR := build/flow/$(RELEASE_RUN)
export ECO_RELEASE_ODB := $(RELEASE_DIR)/9_final.odb
export ECO_RELEASE_NETLIST := $(RELEASE_DIR)/synth/synth.v
export ECO_RELEASE_CHAINS := $(RELEASE_DIR)/scan_chains.tsv
export ECO_PYTHON := $(PYTHON)
ECO_SETTINGS := $(LAYOUT_SETTINGS) flow/eco_common.tcl $(SDC_FILES)
UNITS_PICTURE_ARGS := --start $(RELEASE_DIR)/final.def
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))

.PHONY: eco-logic eco-place eco-repair eco-route finish eco-check-fail

# Run an ECO stage, then show its time and summary: $(call eco_stage,STAGE,SCRIPT)
eco_stage = @echo "flow: ECO $(1)"; start=$$(date +%s); \
	$(call run_layout,$(2),$(FLOW_DIR)/eco_$(1).log) || { tail -5 $(FLOW_DIR)/eco_$(1).log; exit 1; }; \
	echo "flow: ECO $(1) took $$(( $$(date +%s) - start )) s"

# release database, made by its own run if missing
$(ECO_RELEASE_ODB) $(ECO_RELEASE_NETLIST) $(ECO_RELEASE_CHAINS) &:
	$(MAKE) --no-print-directory finish FLOW_RUN=$(RELEASE_RUN)

# changed logic
$(STAMPS)/eco_logic.sha: $(NETLIST) $(ECO_RELEASE_ODB) FORCE
	$(call record,$@,$(NETLIST) $(ECO_RELEASE_ODB) $(ECO_RELEASE_NETLIST) $(ECO_RELEASE_CHAINS) \
		flow/eco_logic.tcl flow/eco_diff.py $(ECO_SETTINGS) tools/tools.mk tools/eco_proof.py tools/eco_equiv.yaml tools/equiv_netlist.py)

# The logic is proved equal to the ECO netlist, register by register. Cones that the proof finds
# different are copied whole in the next round, with no net of the database reused.
ECO_ROUNDS := 4

$(FLOW_DIR)/eco_1_logic.odb $(FLOW_DIR)/scan_chains.tsv &: $(STAMPS)/eco_logic.sha
	@mkdir -p $(FLOW_DIR)/eco; : > $(FLOW_DIR)/eco/exact.txt; rm -f $(FLOW_DIR)/eco_1_logic.odb
	@for round in $$(seq $(ECO_ROUNDS)); do \
		echo "flow: ECO logic, round $$round"; start=$$(date +%s); \
		ECO_EXACT=$(FLOW_DIR)/eco/exact.txt $(call run_layout,flow/eco_logic.tcl,$(FLOW_DIR)/eco_logic.log) \
			|| { tail -5 $(FLOW_DIR)/eco_logic.log; exit 1; }; \
		grep -h '^eco: .*endpoints' $(FLOW_DIR)/eco_logic.log; \
		status=0; ( $(call prove_eco_logic,$(FLOW_DIR)/eco_proof,$(NETLIST),$(FLOW_DIR)/eco/changed.v,$(FLOW_DIR)/eco/exact.txt) ) || status=$$?; \
		echo "flow: ECO logic, round $$round took $$(( $$(date +%s) - start )) s"; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 1 ] || [ $$round -eq $(ECO_ROUNDS) ]; then \
			rm -f $(FLOW_DIR)/eco_1_logic.odb; echo "flow: ECO logic is not proved equal to the ECO netlist"; exit 1; fi; \
	done
	@cat $(FLOW_DIR)/reports/eco_logic_summary.txt

eco-logic: $(FLOW_DIR)/eco_1_logic.odb

# placement of the new cells
$(STAMPS)/eco_place.sha: $(FLOW_DIR)/eco_1_logic.odb FORCE
	$(call record,$@,$(FLOW_DIR)/eco_1_logic.odb flow/eco_place.tcl $(ECO_SETTINGS))

$(FLOW_DIR)/eco_2_place.odb: $(STAMPS)/eco_place.sha
	$(call eco_stage,place,flow/eco_place.tcl)
	@cat $(FLOW_DIR)/reports/eco_place_summary.txt

eco-place: $(FLOW_DIR)/eco_2_place.odb

# timing repair
$(STAMPS)/eco_repair.sha: $(FLOW_DIR)/eco_2_place.odb FORCE
	$(call record,$@,$(FLOW_DIR)/eco_2_place.odb flow/eco_repair.tcl $(ECO_SETTINGS))

$(FLOW_DIR)/eco_3_repair.odb: $(STAMPS)/eco_repair.sha
	$(call eco_stage,repair,flow/eco_repair.tcl)
	@cat $(FLOW_DIR)/reports/eco_repair_summary.txt

eco-repair: $(FLOW_DIR)/eco_3_repair.odb

# Route the touched nets
# The stage writes the database under the routing stage's name, so that the release's finish script takes it.
$(STAMPS)/eco_route.sha: $(FLOW_DIR)/eco_3_repair.odb FORCE
	$(call record,$@,$(FLOW_DIR)/eco_3_repair.odb flow/eco_route.tcl $(ECO_SETTINGS),ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/8_route.odb: $(STAMPS)/eco_route.sha
	$(call eco_stage,route,flow/eco_route.tcl)
	@cat $(FLOW_DIR)/reports/eco_route_summary.txt

eco-route: $(FLOW_DIR)/8_route.odb

# fill, chain check and final views
$(STAMPS)/finish.sha: $(FLOW_DIR)/8_route.odb FORCE
	$(call record,$@,$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/scan_chains.tsv flow/finish.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/finish.sha
	$(call eco_stage,final,flow/finish.tcl)
	@cat $(FLOW_DIR)/reports/final_summary.txt

finish: $(FLOW_DIR)/9_final.odb

# The check of the changed endpoints on a netlist whose first flop takes D from its own QN
ECO_FAIL_DIR := $(FLOW_DIR)/eco_fail

eco-check-fail: $(FLOW_DIR)/eco_1_logic.odb
	@rm -rf $(ECO_FAIL_DIR); mkdir -p $(ECO_FAIL_DIR)
	@$(PYTHON) tests/cases/eco/bad_netlist.py --netlist $(FLOW_DIR)/eco/changed.v --out $(ECO_FAIL_DIR)/changed.v
	@if $(PYTHON) flow/eco_diff.py --eco $(NETLIST) --release $(ECO_RELEASE_NETLIST) --database $(FLOW_DIR)/eco/database.v \
		--check $(ECO_FAIL_DIR)/changed.v --skip-port 'scan_out*' --tie-low none --tie-high none \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) > $(ECO_FAIL_DIR)/check.log 2>&1; then \
		echo "eco-check-fail: the check passed the bad netlist, see $(ECO_FAIL_DIR)/check.log"; exit 1; fi
	@grep -q 'eco: endpoint .* differs' $(ECO_FAIL_DIR)/check.log || { tail -3 $(ECO_FAIL_DIR)/check.log; \
		echo "eco-check-fail: the check failed without naming the endpoint"; exit 1; }
	@echo "eco-check-fail: PASS, $$(grep -m1 'differs' $(ECO_FAIL_DIR)/check.log)"
