# Abeam-CAL hand-off views of the routed block

VIEWS_DIR := $(FLOW_DIR)/views
export VIEWS_DIR
FINAL_ODB := $(FLOW_DIR)/9_final.odb
VIEW_SETTINGS := flow/settings.tcl flow/views.tcl
VIEW_CORNERS := SS FF
VIEW_MODES := func shift

# Every view carries the name of the level's top, so that the derivative's stand beside abeam_cal's in one library
VIEW_NAME := $(DESIGN_TOP)
LEF_VIEW := $(VIEWS_DIR)/$(VIEW_NAME).lef
PIN_VIEW := $(VIEWS_DIR)/$(VIEW_NAME)_pins.txt
NETLIST_VIEWS := $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME)_pg.v
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).spef)
MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib)
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME)_$(mode).sdc)
SPEF_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_spef_$(corner).sha)
MODEL_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_model_$(corner).sha)
SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(STAMPS)/views_sdc_$(mode).sha)

# The first line of each committed view names make views and the level
export VIEW_LEVEL := $(GRADE)

.PHONY: views views-lef views-pins views-netlist views-spef views-liberty views-sdc views-checks views-checks-fail

# Run a view script and show what it wrote. A failure or a missing or empty view drops the views and shows the log's end.
# $(call run_view,SCRIPT,LOG,VIEWS,SETTINGS)
run_view = @mkdir -p $(VIEWS_DIR); status=0; $(4) $(call run_layout,$(1),$(2)) || status=$$?; \
	grep -h '^views:' $(2); \
	for view in $(3); do [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; done; \
	if [ $$status -ne 0 ]; then rm -f $(3); tail -5 $(2); echo "views: $(1) failed, see $(2)"; exit 1; fi

# pin file
$(STAMPS)/views_pins.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_pins.tcl $(VIEW_SETTINGS),LEVEL=$(GRADE))

$(PIN_VIEW): $(STAMPS)/views_pins.sha
	@echo "views: pin file"
	$(call run_view,flow/views_pins.tcl,$(FLOW_DIR)/views_pins.log,$@)

views-pins: $(PIN_VIEW)

# LEF abstract
$(STAMPS)/views_lef.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_lef.tcl $(VIEW_SETTINGS),LEVEL=$(GRADE))

$(LEF_VIEW): $(STAMPS)/views_lef.sha $(PIN_VIEW)
	@echo "views: LEF abstract"
	$(call run_view,flow/views_lef.tcl,$(FLOW_DIR)/views_lef.log,$@)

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

$(SPEF_VIEWS): $(VIEWS_DIR)/$(VIEW_NAME)_%.spef: $(STAMPS)/views_spef_%.sha
	@echo "views: parasitics at $*"
	$(call run_view,flow/views_spef.tcl,$(FLOW_DIR)/views_spef_$*.log,$@,VIEW_CORNER=$*)

views-spef: $(SPEF_VIEWS)

# timing models of each corner, each read back in a session of its own
$(MODEL_STAMPS): $(STAMPS)/views_model_%.sha: $(VIEWS_DIR)/$(VIEW_NAME)_%.spef FORCE
	$(call record,$@,$(FINAL_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_$*.spef flow/views_model.tcl $(VIEW_SETTINGS) $(SDC_FILES),CORNER=$* CORE_PERIOD_PS=$(CORE_PERIOD_PS) LEVEL=$(GRADE))

$(MODEL_VIEWS): $(VIEWS_DIR)/$(VIEW_NAME)_%.lib: $(STAMPS)/views_model_%.sha
	@echo "views: timing model at $*"
	$(call run_view,flow/views_model.tcl,$(FLOW_DIR)/views_model_$*.log,$@,VIEW_CORNER=$*)

views-liberty: $(MODEL_VIEWS)

# constraints of each mode
$(SDC_STAMPS): $(STAMPS)/views_sdc_%.sha: $(FINAL_ODB) FORCE
	$(call record,$@,$(FINAL_ODB) flow/views_sdc.tcl flow/corners.tcl $(VIEW_SETTINGS) $(SDC_FILES),MODE=$* CORE_PERIOD_PS=$(CORE_PERIOD_PS) LEVEL=$(GRADE))

$(SDC_VIEWS): $(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: $(STAMPS)/views_sdc_%.sha
	@echo "views: constraints of mode $*"
	$(call run_view,flow/views_sdc.tcl,$(FLOW_DIR)/views_sdc_$*.log,$@,VIEW_MODE=$*)

views-sdc: $(SDC_VIEWS)

# Read-backs of the views as the top will use them, each corner in a session of its own
# A read-back that fails drops its report and keeps the views, so that it runs again.
VIEW_CHECK_SECONDS ?= 600
READBACK_SETTINGS := flow/settings.tcl flow/views.tcl flow/views_readback.tcl
PIN_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/reports/views_pins_$(corner).txt)
NETLIST_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(FLOW_DIR)/reports/views_netlist_$(corner)_$(mode).txt))
MODEL_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/reports/views_model_$(corner).txt)
GDS_CHECK := $(FLOW_DIR)/reports/views_gds.txt
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout

# Run a read-back that writes its log, and show the log's own lines
# $(call readback,COMMAND,LOG,REPORT)
readback = mkdir -p $(dir $(3)); status=0; $(1) || status=$$?; \
	grep -h '^views:' $(2); \
	if [ $$status -ne 0 ] || [ ! -s $(3) ]; then rm -f $(3); \
		echo "views: read-back FAILED$$( [ $$status = 124 ] && echo ' on its time-out'), see $(2)"; exit 1; fi

# Run a read-back script in the layout tool: $(call readback_script,SCRIPT,SETTINGS,LOG[,SECONDS])
readback_script = env $(2) timeout $(or $(4),$(VIEW_CHECK_SECONDS)) $(call run_layout,$(1),$(3))

# $(call readback_gds,GDS,REPORT,LOG)
readback_gds = timeout $(VIEW_CHECK_SECONDS) $(PYTHON_EXE) flow/views_gds_check.py --gds $(1) --lef $(LEF_VIEW) --top $(VIEW_NAME) \
	--lyt $(KLAYOUT_TECH)/asap7.lyt --lyp $(KLAYOUT_TECH)/asap7.lyp --report $(2) > $(3) 2>&1

# pins of the LEF and each model against the pin file, the interface and the die
$(PIN_CHECKS): $(FLOW_DIR)/reports/views_pins_%.txt: $(LEF_VIEW) $(PIN_VIEW) $(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(FLOW_DIR)/final.def \
		doc/interface.rst flow/views_lef_check.tcl $(READBACK_SETTINGS)
	@echo "views: read-back of the pins of the LEF and the model at $*"
	@$(call readback,$(call readback_script,flow/views_lef_check.tcl,VIEW_CORNER=$*,$(FLOW_DIR)/views_pins_$*.log),$(FLOW_DIR)/views_pins_$*.log,$@)

# netlist with the kit's cells, parasitics and constraints of each corner and mode
$(NETLIST_CHECKS): $(FLOW_DIR)/reports/views_netlist_%.txt: $(NETLIST_VIEWS) $(LEF_VIEW) $(SPEF_VIEWS) $(SDC_VIEWS) $(SDC_FILES) \
		flow/views_netlist_check.tcl $(READBACK_SETTINGS)
	@echo "views: read-back of the netlist at $(subst _, in mode ,$*)"
	@$(call readback,$(call readback_script,flow/views_netlist_check.tcl,VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
		VIEW_MODE=$(word 2,$(subst _, ,$*)),$(FLOW_DIR)/views_netlist_$*.log),$(FLOW_DIR)/views_netlist_$*.log,$@)

# timing models against the interface's clocks and the port budgets
$(MODEL_CHECKS): $(FLOW_DIR)/reports/views_model_%.txt: $(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(FLOW_DIR)/reports/views_netlist_%_func.txt \
		doc/interface.rst $(SDC_FILES) flow/views_model_check.tcl $(READBACK_SETTINGS)
	@echo "views: read-back of the timing model at $*"
	@$(call readback,$(call readback_script,flow/views_model_check.tcl,VIEW_CORNER=$* $(if $(filter FF,$*),VIEW_SLOWER=SS),$(FLOW_DIR)/views_model_$*.log),$(FLOW_DIR)/views_model_$*.log,$@)

$(FLOW_DIR)/reports/views_model_FF.txt: $(FLOW_DIR)/reports/views_model_SS.txt

# GDS against the LEF and the kit's layer map
$(GDS_CHECK): $(FLOW_DIR)/final.gds $(LEF_VIEW) flow/views_gds_check.py
	@echo "views: read-back of the GDS"
	@$(call readback,$(call readback_gds,$(FLOW_DIR)/final.gds,$@,$(FLOW_DIR)/views_gds.log),$(FLOW_DIR)/views_gds.log,$@)

READBACKS := $(PIN_CHECKS) $(NETLIST_CHECKS) $(MODEL_CHECKS) $(GDS_CHECK)

views-checks: $(READBACKS)

# every view, each checked again for content, and its read-back
ALL_VIEWS := $(LEF_VIEW) $(PIN_VIEW) $(NETLIST_VIEWS) $(SPEF_VIEWS) $(MODEL_VIEWS) $(SDC_VIEWS)

views: views-lef views-pins views-netlist views-spef views-liberty views-sdc
	@status=0; for view in $(ALL_VIEWS); do [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; done; \
	ls -l $(ALL_VIEWS); \
	echo "views: $(words $(ALL_VIEWS)) views in $(VIEWS_DIR) $$( [ $$status = 0 ] && echo written || echo INCOMPLETE )"; \
	exit $$status
	@$(MAKE) --no-print-directory -k views-checks || { echo "views: read-backs FAILED"; exit 1; }
	@echo "views: $(words $(READBACKS)) read-backs passed"

# Views committed under views/LEVEL, which the sign-off command compares with the built ones
# Netlists, parasitics and the GDS are built only, since the project commits none of them.
COMMITTED_VIEWS_DIR := views/$(GRADE)
COMMITTED_VIEWS := $(LEF_VIEW) $(MODEL_VIEWS) $(PIN_VIEW) $(SDC_VIEWS)

.PHONY: views-commit

views-commit: views
	$(if $(filter $(FLOW_RUN),$(FLOW_RUN_$(GRADE))),,$(error views-commit: $(GRADE) commits the views of run $(FLOW_RUN_$(GRADE)), not $(FLOW_RUN)))
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	@cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/
	@cd $(COMMITTED_VIEWS_DIR) && ls -l $(notdir $(COMMITTED_VIEWS))
	@echo "views-commit: $(words $(COMMITTED_VIEWS)) views of run $(FLOW_RUN) in $(COMMITTED_VIEWS_DIR)"

# Each read-back on its bad inputs, which are derived from the good views
VIEWS_FAIL_DIR := $(FLOW_DIR)/views_fail

# Pass only when a read-back fails with the given message
# $(call expect_view_failure,NAME,COMMAND,LOG,MESSAGE)
expect_view_failure = if $(2); then echo "views-checks-fail: $(1) passed on its bad input, see $(3)"; exit 1; fi; \
	if ! grep -q -e '$(4)' $(3); then echo "views-checks-fail: $(1) failed without the message '$(4)', see $(3)"; tail -3 $(3); exit 1; fi; \
	echo "views-checks-fail: $(1) fails as it should: $$(grep -m1 -e '$(4)' $(3) | cut -c1-160)"

# $(call expect_script_failure,NAME,SCRIPT,SETTINGS,MESSAGE)
expect_script_failure = $(call expect_view_failure,$(1),$(call readback_script,$(2),$(3) VIEW_REPORT=$(VIEWS_FAIL_DIR)/$(1).txt,$(VIEWS_FAIL_DIR)/$(1).log),$(VIEWS_FAIL_DIR)/$(1).log,$(4))

# $(call expect_gds_failure,NAME,MESSAGE)
expect_gds_failure = $(call expect_view_failure,$(1),$(call readback_gds,$(VIEWS_FAIL_DIR)/$(1).gds,$(VIEWS_FAIL_DIR)/$(1).txt,$(VIEWS_FAIL_DIR)/$(1).log),$(VIEWS_FAIL_DIR)/$(1).log,$(2))

# Period of clk in another speed grade, for a constraint view of the wrong grade
# The derivative shares abeam_cal's period, so the period is the first of another level that differs from this one's.
OTHER_PERIOD_PS := $(firstword $(filter-out $(CORE_PERIOD_PS),$(foreach grade,$(GRADES),$(CORE_PERIOD_PS_$(grade)))))

views-checks-fail: $(ALL_VIEWS) $(FLOW_DIR)/reports/views_netlist_SS_func.txt $(FLOW_DIR)/reports/views_netlist_FF_func.txt \
		$(FLOW_DIR)/reports/views_model_SS.txt
	@rm -rf $(VIEWS_FAIL_DIR)
	@$(PYTHON_EXE) tests/cases/views/bad_views.py --views $(VIEWS_DIR) --name $(VIEW_NAME) --interface doc/interface.rst \
		--lyt $(KLAYOUT_TECH)/asap7.lyt --other-period $(OTHER_PERIOD_PS) --out $(VIEWS_FAIL_DIR) > $(VIEWS_FAIL_DIR).log 2>&1 \
		|| { cat $(VIEWS_FAIL_DIR).log; exit 1; }
	@$(call expect_script_failure,lef_renamed,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_LEF=$(VIEWS_FAIL_DIR)/lef_renamed.lef,pin cx_ready is not in the pin file)
	@$(call expect_script_failure,lef_swapped,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_LEF=$(VIEWS_FAIL_DIR)/lef_swapped.lef,west pin rx0_q\[8\] is number [0-9]* along the edge in the LEF)
	@$(call expect_script_failure,lef_size,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_LEF=$(VIEWS_FAIL_DIR)/lef_size.lef,SIZE [0-9.]* BY [0-9.]* against the die)
	@$(call expect_script_failure,lef_truncated,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_LEF=$(VIEWS_FAIL_DIR)/lef_truncated.lef,views: cannot read .*lef_truncated.lef)
	@$(call expect_script_failure,interface_renamed,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_INTERFACE=$(VIEWS_FAIL_DIR)/interface_renamed.rst,port rx_start of the interface table is not in)
	@$(call expect_script_failure,interface_order,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_INTERFACE=$(VIEWS_FAIL_DIR)/interface_order.rst,west pin cx0_i\[15\] is number [0-9]* from the north in the LEF)
	@$(call expect_script_failure,model_renamed,flow/views_lef_check.tcl,VIEW_CORNER=SS VIEW_MODEL=$(VIEWS_FAIL_DIR)/model_renamed.lib,pin cx_start of .*model_renamed.lib is not in the pin file)
	@$(call expect_script_failure,model_setup,flow/views_model_check.tcl,VIEW_CORNER=SS VIEW_MODEL=$(VIEWS_FAIL_DIR)/model_setup.lib,rx_valid misses its setup budget by)
	@$(call expect_script_failure,model_no_hold,flow/views_model_check.tcl,VIEW_CORNER=SS VIEW_MODEL=$(VIEWS_FAIL_DIR)/model_no_hold.lib,rx_chirp has a hold budget. but the model does not time it)
	@$(call expect_script_failure,model_no_netlist,flow/views_model_check.tcl,VIEW_CORNER=SS VIEW_NETLIST_REPORT=$(VIEWS_FAIL_DIR)/no_such.txt,cannot read .*no_such.txt)
	@$(call expect_script_failure,model_slow_ff,flow/views_model_check.tcl,VIEW_CORNER=FF VIEW_SLOWER=SS VIEW_MODEL=$(VIEWS_FAIL_DIR)/model_slow_ff.lib,FF late clk to cx_valid of [0-9.]* ps is no faster than [0-9.]* ps at SS)
	@$(call expect_script_failure,constraints_no_period,flow/views_model_check.tcl,-u CORE_PERIOD_PS VIEW_CORNER=SS,cannot read the constraints constraints/func.sdc: can.t read .::env(CORE_PERIOD_PS).)
	@$(call expect_script_failure,constraints_unknown,flow/views_model_check.tcl,VIEW_CORNER=SS VIEW_CONSTRAINTS=$(VIEWS_FAIL_DIR)/constraints_unknown.sdc,cannot read the constraints .*invalid command name "set_clock_groups")
	@$(call expect_script_failure,netlist_unresolved,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func VIEW_NETLIST=$(VIEWS_FAIL_DIR)/netlist_unresolved.v,does not link: unresolved cells)
	@$(call expect_script_failure,netlist_port,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func VIEW_NETLIST=$(VIEWS_FAIL_DIR)/netlist_port.v,pin irq of the LEF is not a port of)
	@$(call expect_script_failure,sdc_budget,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(VIEWS_FAIL_DIR)/sdc_budget.sdc,rx0_i\[3\] has {clk .*300.0.*} in)
	@$(call expect_script_failure,sdc_period,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(VIEWS_FAIL_DIR)/sdc_period.sdc,the clocks of .*sdc_period.sdc differ from those of constraints/func.sdc)
	@$(call expect_script_failure,spef_missing,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func VIEW_SPEF=$(VIEWS_FAIL_DIR)/spef_missing.spef,1 drivers with loads and 0 in part have no parasitics)
	@$(call expect_view_failure,time_out,( $(call readback,$(call readback_script,flow/views_netlist_check.tcl,VIEW_CORNER=SS VIEW_MODE=func \
		VIEW_REPORT=$(VIEWS_FAIL_DIR)/time_out.txt,$(VIEWS_FAIL_DIR)/time_out.log,0.5),$(VIEWS_FAIL_DIR)/time_out.log,$(VIEWS_FAIL_DIR)/time_out.txt) ) \
		> $(VIEWS_FAIL_DIR)/time_out.out 2>&1,$(VIEWS_FAIL_DIR)/time_out.out,read-back FAILED on its time-out)
	@$(call expect_gds_failure,gds_renamed,has no cell $(VIEW_NAME))
	@$(call expect_gds_failure,gds_two_tops,the top cells are spare $(VIEW_NAME). not $(VIEW_NAME) alone)
	@$(call expect_gds_failure,gds_layer,layer 63/63 (1 shapes) is not in the kit.s layer map)
	@$(call expect_gds_failure,gds_size,$(VIEW_NAME) spans .* where the LEF has)
	@$(call expect_gds_failure,gds_no_labels,M4 has [0-9]* pin shapes for the [0-9]* pins that the LEF puts there. no label for)
	@$(call expect_gds_failure,gds_truncated,views: cannot read .*gds_truncated.gds)
	@$(call readback_gds,$(VIEWS_FAIL_DIR)/gds_good.gds,$(VIEWS_FAIL_DIR)/gds_good.txt,$(VIEWS_FAIL_DIR)/gds_good.log) \
		|| { echo "views-checks-fail: the read-back refused the small GDS without faults, see $(VIEWS_FAIL_DIR)/gds_good.log"; exit 1; }
	@echo "views-checks-fail: PASS, every read-back fails on its bad inputs, and passes the small GDS without faults"

# LEF of the level against a reference LEF, as the top sees them: SIZE, pins and obstructions
LEF_REFERENCE ?= views/abeam_cal/abeam_cal.lef
LEF_COMPARE_REPORT := $(FLOW_DIR)/views_lef_compare.txt
LEF_COMPARE_FAIL_DIR := $(FLOW_DIR)/views_lef_compare_fail

.PHONY: lef-compare lef-compare-fail

lef-compare: $(LEF_VIEW)
	@$(PYTHON) flow/lef_compare.py --reference $(LEF_REFERENCE) --lef $(LEF_VIEW) --report $(LEF_COMPARE_REPORT)

# Pass only when the comparison of a bad copy with the reference fails with the given message
# $(call expect_lef_difference,NAME,MESSAGE)
expect_lef_difference = log=$(LEF_COMPARE_FAIL_DIR)/$(1).log; \
	if $(PYTHON) flow/lef_compare.py --reference $(LEF_REFERENCE) --lef $(LEF_COMPARE_FAIL_DIR)/$(1).lef > $$log 2>&1; then \
		echo "lef-compare-fail: $(1) passed on its bad input, see $$log"; exit 1; fi; \
	if ! grep -q -e '$(2)' $$log; then echo "lef-compare-fail: $(1) failed without the message '$(2)', see $$log"; tail -3 $$log; exit 1; fi; \
	echo "lef-compare-fail: $(1) fails as it should: $$(grep -m1 -e '$(2)' $$log | cut -c1-160)"

# The bad copies come from the reference, so that each differs from it in one thing alone
lef-compare-fail:
	@rm -rf $(LEF_COMPARE_FAIL_DIR)
	@$(PYTHON) tests/cases/views/bad_lef.py --lef $(LEF_REFERENCE) --pin 'rx0_i[3]' --obstruction M5 --out $(LEF_COMPARE_FAIL_DIR)
	@$(call expect_lef_difference,lef_moved,FAIL. 1 difference of)
	@$(call expect_lef_difference,lef_moved,difference: pin rx0_i\[3\] has the shapes M4 RECT)
	@$(call expect_lef_difference,lef_no_obstruction,difference: M5 is free. where the reference obstructs M5 RECT)
	@$(call expect_lef_difference,lef_truncated,FAIL. .*lef_truncated.lef ends inside)
	@$(PYTHON) flow/lef_compare.py --reference $(LEF_REFERENCE) --lef $(LEF_COMPARE_FAIL_DIR)/lef_copy.lef > $(LEF_COMPARE_FAIL_DIR)/lef_copy.log 2>&1 \
		|| { echo "lef-compare-fail: the comparison refused the copy with a renamed macro, see $(LEF_COMPARE_FAIL_DIR)/lef_copy.log"; exit 1; }
	@echo "lef-compare-fail: PASS, the comparison fails on a moved pin, a missing obstruction and a file cut short, and passes the renamed copy"
