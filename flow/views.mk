# Abeam-CAL hand-off views of the routed block

VIEWS_DIR := $(FLOW_DIR)/views
export VIEWS_DIR
FINAL_ODB := $(FLOW_DIR)/9_final.odb
VIEW_SETTINGS := flow/settings.tcl flow/views.tcl
VIEW_CORNERS := SS FF
VIEW_MODES := func shift

LEF_VIEW := $(VIEWS_DIR)/abeam_cal.lef
PIN_VIEW := $(VIEWS_DIR)/abeam_cal_pins.txt
NETLIST_VIEWS := $(VIEWS_DIR)/abeam_cal.v $(VIEWS_DIR)/abeam_cal_pg.v
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/abeam_cal_$(corner).spef)
MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/abeam_cal_$(corner).lib)
MODEL_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/reports/views_model_$(corner).txt)
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/abeam_cal_$(mode).sdc)
SPEF_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_spef_$(corner).sha)
MODEL_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_model_$(corner).sha)
SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(STAMPS)/views_sdc_$(mode).sha)

.PHONY: views views-lef views-pins views-netlist views-spef views-liberty views-sdc

# Run a view script and show what it wrote. A failure or a missing or empty view drops the views and shows the log's end.
# $(call run_view,SCRIPT,LOG,VIEWS,SETTINGS)
run_view = @mkdir -p $(VIEWS_DIR); status=0; $(4) $(call run_layout,$(1),$(2)) || status=$$?; \
	grep -h '^views:' $(2); \
	for view in $(3); do [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; done; \
	if [ $$status -ne 0 ]; then rm -f $(3); tail -5 $(2); echo "views: $(1) failed, see $(2)"; exit 1; fi

# pin file
$(STAMPS)/views_pins.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_pins.tcl $(VIEW_SETTINGS))

$(PIN_VIEW): $(STAMPS)/views_pins.sha
	@echo "views: pin file"
	$(call run_view,flow/views_pins.tcl,$(FLOW_DIR)/views_pins.log,$@)

views-pins: $(PIN_VIEW)

# LEF abstract, read back against the pin file
$(STAMPS)/views_lef.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_lef.tcl flow/views_lef_check.tcl $(VIEW_SETTINGS))

$(LEF_VIEW): $(STAMPS)/views_lef.sha $(PIN_VIEW)
	@echo "views: LEF abstract"
	$(call run_view,flow/views_lef.tcl,$(FLOW_DIR)/views_lef.log,$@)
	$(call run_view,flow/views_lef_check.tcl,$(FLOW_DIR)/views_lef_check.log,$@)

views-lef: $(LEF_VIEW)

# final netlists
$(STAMPS)/views_netlist.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_netlist.tcl $(VIEW_SETTINGS))

$(NETLIST_VIEWS) &: $(STAMPS)/views_netlist.sha
	@echo "views: netlists"
	$(call run_view,flow/views_netlist.tcl,$(FLOW_DIR)/views_netlist.log,$(NETLIST_VIEWS))

views-netlist: $(NETLIST_VIEWS)

# parasitics of each corner
$(SPEF_STAMPS): $(STAMPS)/views_spef_%.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_spef.tcl $(VIEW_SETTINGS),CORNER=$*)

$(SPEF_VIEWS): $(VIEWS_DIR)/abeam_cal_%.spef: $(STAMPS)/views_spef_%.sha
	@echo "views: parasitics at $*"
	$(call run_view,flow/views_spef.tcl,$(FLOW_DIR)/views_spef_$*.log,$@,VIEW_CORNER=$*)

views-spef: $(SPEF_VIEWS)

# timing models of each corner, each read back in a session of its own
$(MODEL_STAMPS): $(STAMPS)/views_model_%.sha: $(VIEWS_DIR)/abeam_cal_%.spef FORCE
	$(call record,$@,$(FINAL_ODB) $(VIEWS_DIR)/abeam_cal_$*.spef flow/views_model.tcl $(VIEW_SETTINGS) $(SDC_FILES),CORNER=$*)

$(MODEL_VIEWS): $(VIEWS_DIR)/abeam_cal_%.lib: $(STAMPS)/views_model_%.sha
	@echo "views: timing model at $*"
	$(call run_view,flow/views_model.tcl,$(FLOW_DIR)/views_model_$*.log,$@,VIEW_CORNER=$*)

$(FLOW_DIR)/reports/views_model_SS.txt: $(VIEWS_DIR)/abeam_cal_SS.lib flow/views_model_check.tcl
	$(call run_view,flow/views_model_check.tcl,$(FLOW_DIR)/views_model_check_SS.log,$@,VIEW_CORNER=SS)

$(FLOW_DIR)/reports/views_model_FF.txt: $(VIEWS_DIR)/abeam_cal_FF.lib flow/views_model_check.tcl $(FLOW_DIR)/reports/views_model_SS.txt
	$(call run_view,flow/views_model_check.tcl,$(FLOW_DIR)/views_model_check_FF.log,$@,VIEW_CORNER=FF VIEW_SLOWER=SS)

views-liberty: $(MODEL_VIEWS) $(MODEL_CHECKS)

# constraints of each mode
$(SDC_STAMPS): $(STAMPS)/views_sdc_%.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_sdc.tcl flow/corners.tcl $(VIEW_SETTINGS) $(SDC_FILES),MODE=$*)

$(SDC_VIEWS): $(VIEWS_DIR)/abeam_cal_%.sdc: $(STAMPS)/views_sdc_%.sha
	@echo "views: constraints of mode $*"
	$(call run_view,flow/views_sdc.tcl,$(FLOW_DIR)/views_sdc_$*.log,$@,VIEW_MODE=$*)

views-sdc: $(SDC_VIEWS)

# every view, each checked again for content
ALL_VIEWS := $(LEF_VIEW) $(PIN_VIEW) $(NETLIST_VIEWS) $(SPEF_VIEWS) $(MODEL_VIEWS) $(SDC_VIEWS)

views: views-lef views-pins views-netlist views-spef views-liberty views-sdc
	@status=0; for view in $(ALL_VIEWS); do [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; done; \
	ls -l $(ALL_VIEWS); \
	echo "views: $(words $(ALL_VIEWS)) views in $(VIEWS_DIR) $$( [ $$status = 0 ] && echo written || echo INCOMPLETE )"; \
	exit $$status
