# Abeam-CAL flow targets

include tools/tools.mk

THREADS ?= 4

# level
# abeam_cal closes clk at 1000 ps and abeam_cal_1g2 at 833 ps, from the same RTL and constraints.
# abeam_cal_12ch is the 12-channel derivative at 1000 ps, a macro of its own with its own outline.
# abeam_cal_4ram is the four-SRAM derivative at 1000 ps, abeam_cal with its history in two 256x128 macros,
# on abeam_cal's outline and pins.
GRADE ?= abeam_cal
GRADES := abeam_cal abeam_cal_1g2 abeam_cal_12ch abeam_cal_4ram
$(if $(filter $(GRADE),$(GRADES)),,$(error flow: GRADE must be one of $(GRADES)))
NUM_CHANNELS_abeam_cal := 16
NUM_CHANNELS_abeam_cal_1g2 := 16
NUM_CHANNELS_abeam_cal_12ch := 12
NUM_CHANNELS_abeam_cal_4ram := 16
NUM_CHANNELS ?= $(NUM_CHANNELS_$(GRADE))
DESIGN_TOP_abeam_cal := abeam_cal
DESIGN_TOP_abeam_cal_1g2 := abeam_cal
DESIGN_TOP_abeam_cal_12ch := abeam_cal_12ch
DESIGN_TOP_abeam_cal_4ram := abeam_cal_4ram
export DESIGN_TOP := $(DESIGN_TOP_$(GRADE))
# instance path of abeam_cal inside the derivative's top
DESIGN_PREFIX_abeam_cal_12ch := u_cal.
DESIGN_PREFIX_abeam_cal_4ram := u_cal.
DESIGN_PREFIX := $(DESIGN_PREFIX_$(GRADE))
CORE_PERIOD_PS_abeam_cal := 1000
CORE_PERIOD_PS_abeam_cal_1g2 := 833
CORE_PERIOD_PS_abeam_cal_12ch := 1000
CORE_PERIOD_PS_abeam_cal_4ram := 1000
FLOW_RUN_abeam_cal := channels$(NUM_CHANNELS)
FLOW_RUN_abeam_cal_1g2 := channels$(NUM_CHANNELS)_1g2
FLOW_RUN_abeam_cal_12ch := channels12
FLOW_RUN_abeam_cal_4ram := channels16_4ram
GRADE_SETTINGS_abeam_cal_1g2 := flow/settings_1g2.tcl
GRADE_SETTINGS_abeam_cal_12ch := flow/settings_12ch.tcl
GRADE_SETTINGS_abeam_cal_4ram := flow/settings_4ram.tcl
export CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
export GRADE_SETTINGS := $(GRADE_SETTINGS_$(GRADE))
# Bench cases of each level, which its design file names too
CASE_DIR_abeam_cal := tests/cases
CASE_DIR_abeam_cal_1g2 := tests/cases/abeam_cal_1g2
CASE_DIR_abeam_cal_12ch := tests/cases/abeam_cal_12ch
CASE_DIR_abeam_cal_4ram := tests/cases
CASE_DIR := $(CASE_DIR_$(GRADE))
FLOW_RUN ?= $(FLOW_RUN_$(GRADE))
FLOW_DIR := build/flow/$(FLOW_RUN)
STAMPS := $(FLOW_DIR)/stamps
ECO_RTL_DIR := build/eco/patched/rtl
ifeq ($(FLOW_RUN),eco)
RTL_FILES ?= $(sort $(wildcard $(ECO_RTL_DIR)/*.v))
endif
# RTL of each level: the derivatives add their tops from rtl/derivative/, and the four-SRAM derivative takes
# its history unit and macro wrapper from rtl/derivative/four_sram/ in place of rtl/cal_history.v and
# rtl/cal_sram_256x64.v, so that the released levels' files stay as they are.
LEVEL_RTL_abeam_cal := $(sort $(wildcard rtl/*.v))
LEVEL_RTL_abeam_cal_1g2 := $(LEVEL_RTL_abeam_cal)
LEVEL_RTL_abeam_cal_12ch := $(LEVEL_RTL_abeam_cal) rtl/derivative/abeam_cal_12ch.v
LEVEL_RTL_abeam_cal_4ram := $(filter-out rtl/cal_history.v rtl/cal_sram_256x64.v,$(LEVEL_RTL_abeam_cal)) \
	$(sort $(wildcard rtl/derivative/four_sram/*.v)) rtl/derivative/abeam_cal_4ram.v
LEVEL_RTL := $(LEVEL_RTL_$(GRADE))
# SRAM macros of the level, as in flow/settings.tcl and the level's settings: the four-SRAM derivative's
# history macro is fakeram_256x128.
HISTORY_MACRO_abeam_cal_4ram := fakeram_256x128
HISTORY_MACRO := $(or $(HISTORY_MACRO_$(GRADE)),fakeram_256x64)
export SRAM_MASTERS := $(HISTORY_MACRO) fakeram7_128x64 fakeram7_256x32
RTL_FILES ?= $(LEVEL_RTL)
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETTINGS := flow/settings.tcl flow/libraries.tcl $(GRADE_SETTINGS)
SIGNOFF_CONFIG := signoff/$(GRADE).toml

export FLOW_OUT := $(FLOW_DIR)
export NETLIST := $(FLOW_DIR)/synth/synth.v
export SDC := $(FUNC_SDC)
export SHIFT_SDC

.PHONY: synth floorplan place timing picture ci-flow equiv early checks flow-versions FORCE
FORCE:

# Record a stage's inputs by content, so that the record changes only when they do
# $(call record,STAMP,FILES,WORDS)
define record
	@mkdir -p $(STAMPS)
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(basename $(notdir $(1))) changed"; fi
endef

# synthesis
# Synthesis builds for a shorter period than the grade's, so that the multipliers come out as fast trees.
SYNTH_PERIOD_PS_abeam_cal := 800
SYNTH_PERIOD_PS_abeam_cal_1g2 := 800
SYNTH_PERIOD_PS_abeam_cal_12ch := 800
SYNTH_PERIOD_PS_abeam_cal_4ram := 800
export SYNTH_PERIOD_PS := $(SYNTH_PERIOD_PS_$(GRADE))
# abeam_cal maps to all three Vt flavours. The 1.2 GHz grade maps to LVT alone, and the layout gives SLVT
# only to the cells of late paths.
SYNTH_VT_BARRED_abeam_cal :=
SYNTH_VT_BARRED_abeam_cal_1g2 := R SL
SYNTH_VT_BARRED_abeam_cal_12ch :=
SYNTH_VT_BARRED_abeam_cal_4ram :=
export SYNTH_VT_BARRED := $(SYNTH_VT_BARRED_$(GRADE))

$(STAMPS)/synth.sha: FORCE
	$(if $(RTL_FILES),,$(error flow: no RTL files for the run $(FLOW_RUN)))
	$(call record,$@,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),NUM_CHANNELS=$(NUM_CHANNELS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_VT_BARRED=$(SYNTH_VT_BARRED) SRAM_MASTERS=$(SRAM_MASTERS))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	@echo "flow: synthesis of $(words $(RTL_FILES)) files at NUM_CHANNELS=$(NUM_CHANNELS)"
	$(call synthesize,$(@D),$(RTL_FILES),$(FUNC_SDC),$(NUM_CHANNELS),$(@D)/synth.log)
	@cat $(@D)/counts.txt

synth: $(NETLIST)

# floorplan, macros, taps and pins
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call record,$@,$(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_1_0.txt $(SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "flow: floorplan"
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# scan flop swap
$(STAMPS)/scan.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call record,$@,$(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(SETTINGS))

$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan.sha
	@echo "flow: scan flop swap"
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_DIR)/scan.log)

# power grid
$(STAMPS)/grid.sha: $(FLOW_DIR)/2_scan.odb FORCE
	$(call record,$@,$(FLOW_DIR)/2_scan.odb flow/grid.tcl $(SETTINGS))

$(FLOW_DIR)/3_grid.odb: $(STAMPS)/grid.sha
	@echo "flow: power grid"
	$(call run_layout,flow/grid.tcl,$(FLOW_DIR)/grid.log)

floorplan: $(FLOW_DIR)/3_grid.odb

# placement
$(STAMPS)/place.sha: $(FLOW_DIR)/3_grid.odb FORCE
	$(call record,$@,$(FLOW_DIR)/3_grid.odb flow/place.tcl flow/spares.tcl $(SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(STAMPS)/place.sha
	@echo "flow: placement"
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place.log)

# placed timing
$(STAMPS)/timing.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call record,$@,$(FLOW_DIR)/5_place.odb flow/timing.tcl $(SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/reports/summary.txt: $(STAMPS)/timing.sha
	@echo "flow: placed timing at SS in mode func"
	$(call run_layout,flow/timing.tcl,$(FLOW_DIR)/timing.log)
	@cat $@

place: $(FLOW_DIR)/placed.def $(FLOW_DIR)/reports/summary.txt
timing: $(FLOW_DIR)/reports/summary.txt

# picture of the placement
$(STAMPS)/picture.sha: $(FLOW_DIR)/placed.def FORCE
	$(call record,$@,$(FLOW_DIR)/placed.def flow/picture.tcl)

$(FLOW_DIR)/placed.png: $(STAMPS)/picture.sha
	@echo "flow: picture of the placement"
	env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/placed.def PICTURE=$(abspath $@) \
		timeout 600 openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@test -s $@

picture: $(FLOW_DIR)/placed.png

# flow through placement with the checks that CI holds it to
ci-flow: $(FLOW_DIR)/placed.def
	@echo "flow: checks of the placed design"
	@status=0; $(call run_layout,flow/ci_checks.tcl,$(FLOW_DIR)/ci_checks.log) || status=$$?; \
	grep '^ci:' $(FLOW_DIR)/ci_checks.log || tail -20 $(FLOW_DIR)/ci_checks.log; \
	exit $$status

# congestion map of a global route at placement, or after the tree (CONGESTION_STAGE=cts), with the use of
# each SRAM column's pin channel and gaps
CONGESTION_STAGE ?= place
CONGESTION_ODB_place := 5_place
CONGESTION_ODB_cts := 7_cts
CONGESTION_DEF_place := placed.def
CONGESTION_DEF_cts := final.def
CONGESTION_OUT := $(FLOW_DIR)/reports/congestion_$(CONGESTION_STAGE)
CONGESTION_LEFS = $(foreach macro,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
.PHONY: congestion-map

congestion-map:
	@test -s $(FLOW_DIR)/$(CONGESTION_ODB_$(CONGESTION_STAGE)).odb || { echo "congestion: no $(FLOW_DIR)/$(CONGESTION_ODB_$(CONGESTION_STAGE)).odb"; exit 1; }
	@env CONGESTION_ODB=$(FLOW_DIR)/$(CONGESTION_ODB_$(CONGESTION_STAGE)).odb CONGESTION_GUIDES=$(CONGESTION_OUT).guides \
		$(call run_layout,flow/congestion.tcl,$(CONGESTION_OUT).log)
	@$(or $(PYTHON_EXE),python3) flow/congestion_map.py --guides $(CONGESTION_OUT).guides --def $(FLOW_DIR)/$(CONGESTION_DEF_$(CONGESTION_STAGE)) \
		$(addprefix --lef ,$(CONGESTION_LEFS)) --title "$(FLOW_RUN) at $(CONGESTION_STAGE)" --out $(CONGESTION_OUT).png

# equivalence of the placed netlist and the RTL, or another RTL given as EQUIV_RTL
EQUIV_RTL ?= $(RTL_FILES)

equiv: $(FLOW_DIR)/placed.v
	@echo "flow: equivalence of the placed netlist and the RTL"
	@$(call prove_equivalence,$(FLOW_DIR),$(EQUIV_RTL),$(NUM_CHANNELS))

# floorplan and scan targets, and the check's own failing cases
# The four-SRAM derivative has its own plan of SRAM columns.
FLOORPLAN_PLAN_abeam_cal_4ram := four_sram
FLOORPLAN_PLAN := $(or $(FLOORPLAN_PLAN_$(GRADE)),six_sram)

checks: $(FLOW_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_DIR)/placed.def --settings flow/settings.tcl --plan $(FLOORPLAN_PLAN)
	$(PYTHON) tests/cases/bad_floorplan.py --def $(FLOW_DIR)/placed.def --settings flow/settings.tcl --plan $(FLOORPLAN_PLAN) \
		--out $(FLOW_DIR)/bad_floorplan

# early sign-off of constraints and taps
early: $(FLOW_DIR)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(THREADS) --out $(FLOW_DIR)/signoff_early

flow-versions:
	@$(tool_versions)
