# Abeam-CAL routed layout: settings, GDS and pictures

ROUTE_THREADS ?= 8
export LAYOUT_THREADS := $(THREADS)
LAYOUT_SETTINGS := $(SETTINGS) flow/corners.tcl flow/summary.tcl
export ROUTE_THREADS

.PHONY: gds layout units-picture

# GDS with the cells' layouts
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.sha: $(FLOW_DIR)/final.def FORCE
	$(call record,$@,$(FLOW_DIR)/final.def flow/gds.py)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	@echo "flow: GDS"
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@ > $(FLOW_DIR)/gds.log 2>&1
	@tail -3 $(FLOW_DIR)/gds.log

gds: $(FLOW_DIR)/final.gds

# picture of the routed layout
$(STAMPS)/final_picture.sha: $(FLOW_DIR)/final.def FORCE
	$(call record,$@,$(FLOW_DIR)/final.def flow/picture.tcl)

$(FLOW_DIR)/final.png: $(STAMPS)/final_picture.sha
	@echo "flow: picture of the routed layout"
	env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/final.def PICTURE=$(abspath $@) \
		timeout 600 openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1
	@test -s $@

layout: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# picture of the units for the README, from the final DEF without the supply mesh
$(FLOW_DIR)/units.png: $(FLOW_DIR)/final.def flow/units_picture.py
	@echo "flow: picture of the units"
	@timeout 600 $(PYTHON_EXE) flow/units_picture.py --def $< $(addprefix --lef ,$(GDS_LEFS)) $(UNITS_PICTURE_ARGS) \
		$(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) --out $@ \
		> $(FLOW_DIR)/units_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/units_picture.log; rm -f $@; exit 1; }
	@tail -2 $(FLOW_DIR)/units_picture.log

units-picture: $(FLOW_DIR)/units.png
