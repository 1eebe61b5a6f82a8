# Abeam-CAL metal-only ECO on the routed base

BASE_RUN ?= channels16
BASE_DIR := build/flow/$(BASE_RUN)
ECO_NAME ?= $(error ECO_NAME: name the ECO, whose change script is eco/ECO_NAME.tcl and signals eco/ECO_NAME.signals)
ECO_CHANGE := eco/$(ECO_NAME).tcl
ECO_SIGNALS := eco/$(ECO_NAME).signals
ECO_WORK := $(FLOW_DIR)/eco
export ECO_BASE_ODB := $(BASE_DIR)/9_final.odb
export ECO_FOUND := $(ECO_WORK)/found.tcl
export ECO_CHANGE
export ECO_PATCHED_DEF := $(ECO_WORK)/patched.def
export ECO_NETS := $(ECO_WORK)/nets.txt
ECO_ROUTE_WORK := $(ECO_WORK)/route
export ECO_ROUTED_DEF := $(ECO_ROUTE_WORK)/final.def
ECO_SETTINGS := $(LAYOUT_SETTINGS) $(SDC_FILES)
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))
UNITS_PICTURE_ARGS := --used $(FLOW_DIR)/reports/eco_spares.rpt

.PHONY: eco-find eco-spares eco-route finish

# Run an ECO stage, then show its time: $(call eco_stage,STAGE,SCRIPT)
eco_stage = @echo "flow: ECO $(1)"; start=$$(date +%s); \
	$(call run_layout,$(2),$(FLOW_DIR)/eco_$(1).log) || { tail -5 $(FLOW_DIR)/eco_$(1).log; exit 1; }; \
	echo "flow: ECO $(1) took $$(( $$(date +%s) - start )) s"

# base database, made by its own run if missing
$(ECO_BASE_ODB) $(BASE_DIR)/final.v $(BASE_DIR)/final.def $(BASE_DIR)/scan_chains.tsv &:
	$(MAKE) --no-print-directory finish FLOW_RUN=$(BASE_RUN)

# nets of the base that carry the change's signals
$(STAMPS)/eco_find.sha: $(BASE_DIR)/final.v FORCE
	$(call record,$@,$(BASE_DIR)/final.v $(ECO_SIGNALS) flow/eco_find.py flow/eco_netlist.py)

$(ECO_FOUND): $(STAMPS)/eco_find.sha
	@mkdir -p $(@D)
	@echo "flow: ECO search for the signals of $(ECO_SIGNALS)"
	$(PYTHON) flow/eco_find.py --netlist $(BASE_DIR)/final.v --signals $(ECO_SIGNALS) --out $@ \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) > $(ECO_WORK)/find.log 2>&1 \
		|| { tail -5 $(ECO_WORK)/find.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_WORK)/find.log

eco-find: $(ECO_FOUND)

# the change on spare cells
$(STAMPS)/eco_spares.sha: $(ECO_FOUND) $(ECO_BASE_ODB) FORCE
	$(call record,$@,$(ECO_FOUND) $(ECO_BASE_ODB) $(ECO_CHANGE) flow/eco_spares.tcl $(ECO_SETTINGS))

$(FLOW_DIR)/eco_1_spares.odb $(ECO_PATCHED_DEF) $(ECO_NETS) &: $(STAMPS)/eco_spares.sha
	$(call eco_stage,spares,flow/eco_spares.tcl)
	@cat $(FLOW_DIR)/reports/eco_spares_summary.txt

eco-spares: $(FLOW_DIR)/eco_1_spares.odb

# Route the touched nets alone, every other wire held
$(STAMPS)/eco_route.sha: $(ECO_PATCHED_DEF) FORCE
	$(call record,$@,$(ECO_PATCHED_DEF) $(ECO_NETS) $(BASE_DIR)/final.def flow/eco_route.tcl flow/eco_nets.tcl flow/eco_readback.tcl flow/eco_splice.py $(ECO_SETTINGS),ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS))

$(ECO_ROUTED_DEF): $(STAMPS)/eco_route.sha
	@echo "flow: ECO route"
	@$(call eco_route_nets,$(ECO_PATCHED_DEF),$(ECO_NETS),$(ECO_ROUTE_WORK),$(BASE_DIR)/final.def)

eco-route: $(ECO_ROUTED_DEF)

# final database, netlist, chain check and timing
$(STAMPS)/finish.sha: $(ECO_ROUTED_DEF) $(BASE_DIR)/scan_chains.tsv FORCE
	$(call record,$@,$(ECO_ROUTED_DEF) $(BASE_DIR)/scan_chains.tsv flow/eco_final.tcl flow/final_checks.tcl $(ECO_SETTINGS))

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/finish.sha $(NETLIST)
	cp $(BASE_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_chains.tsv
	$(call eco_stage,final,flow/eco_final.tcl)
	@cat $(FLOW_DIR)/reports/final_summary.txt

finish: $(FLOW_DIR)/9_final.odb

# Wiring of the final layout against the base: only the touched nets may differ
.PHONY: eco-wires

eco-wires: $(FLOW_DIR)/final.def
	@$(PYTHON) flow/eco_splice.py --check $(BASE_DIR)/final.def $(FLOW_DIR)/final.def $(ECO_NETS) | tee $(ECO_WORK)/wires.log
