# Abeam-CAL layout targets after placement

.PHONY: stitch cts route finish

# scan stitching
$(STAMPS)/stitch.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call record,$@,$(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl flow/scan_ends.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/6_stitch.odb: $(STAMPS)/stitch.sha
	@echo "flow: scan stitching"
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW_DIR)/stitch.log)
	@cat $(FLOW_DIR)/reports/stitch_summary.txt

stitch: $(FLOW_DIR)/6_stitch.odb

# clock tree, port register clocks, scan order and timing repair
$(STAMPS)/cts.sha: $(FLOW_DIR)/6_stitch.odb FORCE
	$(call record,$@,$(FLOW_DIR)/6_stitch.odb flow/cts.tcl flow/port_clocks.tcl flow/port_hold.tcl flow/scan_order.tcl flow/scan_hold.tcl flow/scan_ends.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/scan_chains.tsv &: $(STAMPS)/cts.sha
	@echo "flow: clock tree and timing repair"
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)
	@cat $(FLOW_DIR)/reports/cts_summary.txt

cts: $(FLOW_DIR)/7_cts.odb

# global and detailed routing
$(STAMPS)/route.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call record,$@,$(FLOW_DIR)/7_cts.odb flow/route.tcl flow/vt_recovery.tcl flow/port_trim.tcl $(LAYOUT_SETTINGS) $(SDC_FILES),ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/8_route.odb: $(STAMPS)/route.sha
	@echo "flow: global and detailed routing"
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	@cat $(FLOW_DIR)/reports/route_summary.txt

route: $(FLOW_DIR)/8_route.odb

# fill and final views
$(STAMPS)/finish.sha: $(FLOW_DIR)/8_route.odb FORCE
	$(call record,$@,$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/reports/port_trim.tsv $(FLOW_DIR)/reports/vt_recovery.tsv $(FLOW_DIR)/scan_chains.tsv flow/finish.tcl flow/final_checks.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/finish.sha
	@echo "flow: fill and final views"
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/finish.log)
	@cat $(FLOW_DIR)/reports/final_summary.txt

finish: $(FLOW_DIR)/9_final.odb

# hold cells of each stage by the pins they protect
.PHONY: hold-cells

hold-cells:
	@for odb in 7_cts 8_groute 8_route 9_final; do \
		test -s $(FLOW_DIR)/$$odb.odb || { echo "hold-cells: no $(FLOW_DIR)/$$odb.odb"; exit 1; }; \
		HOLD_ODB=$(FLOW_DIR)/$$odb.odb timeout 600 $(call run_layout,flow/hold_cells.tcl,$(FLOW_DIR)/hold_cells_$$odb.log) || exit 1; \
		grep '^hold cells:' $(FLOW_DIR)/hold_cells_$$odb.log || { echo "hold-cells: no count in $(FLOW_DIR)/hold_cells_$$odb.log"; exit 1; }; \
	done

# setup slack by path class at a stage, on estimated wires or, for the final layout, the sign-off extraction
SLACK_STAGE ?= cts
SLACK_ODB_place := 5_place
SLACK_ODB_cts := 7_cts
SLACK_ODB_final := 9_final
SLACK_CLOCKS_place := ideal
SLACK_CLOCKS_cts := propagated
SLACK_CLOCKS_final := propagated
# The final layout is timed with the sign-off command's extraction at SS
SLACK_SPEF_final = $(SIGNOFF_OUT)/parasitics/SS.spef
SLACK_LIMIT_PS := 150
.PHONY: slack-classes

slack-classes:
	@test -s $(FLOW_DIR)/$(SLACK_ODB_$(SLACK_STAGE)).odb || { echo "slack-classes: no $(FLOW_DIR)/$(SLACK_ODB_$(SLACK_STAGE)).odb"; exit 1; }
	@$(if $(SLACK_SPEF_$(SLACK_STAGE)),test -s $(SLACK_SPEF_$(SLACK_STAGE)) || { echo "slack-classes: no $(SLACK_SPEF_$(SLACK_STAGE))"; exit 1; })
	@env SLACK_ODB=$(FLOW_DIR)/$(SLACK_ODB_$(SLACK_STAGE)).odb SLACK_CLOCKS=$(SLACK_CLOCKS_$(SLACK_STAGE)) SLACK_LIMIT_PS=$(SLACK_LIMIT_PS) \
		SLACK_SPEF=$(SLACK_SPEF_$(SLACK_STAGE)) \
		SLACK_TSV=$(FLOW_DIR)/reports/$(SLACK_STAGE)_endpoints.tsv $(call run_layout,flow/slack_endpoints.tcl,$(FLOW_DIR)/slack_$(SLACK_STAGE).log)
	@$(PYTHON) flow/slack_classes.py $(FLOW_DIR)/reports/$(SLACK_STAGE)_endpoints.tsv --limit $(SLACK_LIMIT_PS) $(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) \
		--title "$(FLOW_RUN) at $(SLACK_STAGE), clk at $(CORE_PERIOD_PS) ps, SS" | tee $(FLOW_DIR)/reports/$(SLACK_STAGE)_classes.txt

# The SRAM derate on each history macro's read data arc, on the final layout with the sign-off extraction at SS
DERATE_REPORT := $(FLOW_DIR)/reports/derate_history.txt
.PHONY: derate-report

derate-report:
	@test -s $(FLOW_DIR)/9_final.odb || { echo "derate: no $(FLOW_DIR)/9_final.odb"; exit 1; }
	@test -s $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "derate: no $(SIGNOFF_OUT)/parasitics/SS.spef"; exit 1; }
	@env DERATE_ODB=$(FLOW_DIR)/9_final.odb DERATE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef DERATE_REPORT=$(DERATE_REPORT) \
		$(call run_layout,flow/derate_report.tcl,$(FLOW_DIR)/derate_report.log)
	@grep -E '^(SRAM|  u_)' $(DERATE_REPORT)
	@grep -E 'rd_out\[0\] \(fakeram' $(DERATE_REPORT)

# The static drop at each SRAM's supply pins and at the cells within 5 um of it, from the sign-off command's
# drop analysis of the final layout
IR_NEAR_REPORT := $(FLOW_DIR)/reports/ir_near_srams.txt
.PHONY: ir-near

ir-near:
	@$(PYTHON) signoff/scripts/ir_near.py --def $(FLOW_DIR)/final.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
		--ir $(SIGNOFF_OUT)/ir --out $(IR_NEAR_REPORT)

# Cells and area by unit of the synthesized netlist against the 16-channel block's
UNIT_CELLS_BASE ?= build/flow/channels16/synth/synth.v

.PHONY: unit-cells

unit-cells: $(NETLIST)
	@test -s $(UNIT_CELLS_BASE) || { echo "unit-cells: no $(UNIT_CELLS_BASE)"; exit 1; }
	@$(PYTHON) flow/unit_cells.py $(UNIT_CELLS_BASE) $(NETLIST) $(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) | tee $(FLOW_DIR)/reports/unit_cells.txt
