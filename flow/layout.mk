# Abeam-CAL layout targets after placement

ROUTE_THREADS ?= 8
export LAYOUT_THREADS := $(THREADS)
LAYOUT_SETTINGS := $(SETTINGS) flow/corners.tcl flow/summary.tcl
export ROUTE_THREADS

.PHONY: stitch cts route finish gds layout units-picture

# scan stitching
$(STAMPS)/stitch.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call record,$@,$(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/scan_chains.tsv &: $(STAMPS)/stitch.sha
	@echo "flow: scan stitching"
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW_DIR)/stitch.log)
	@cat $(FLOW_DIR)/reports/stitch_summary.txt

stitch: $(FLOW_DIR)/6_stitch.odb

# clock tree and timing repair
$(STAMPS)/cts.sha: $(FLOW_DIR)/6_stitch.odb FORCE
	$(call record,$@,$(FLOW_DIR)/6_stitch.odb flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/7_cts.odb: $(STAMPS)/cts.sha
	@echo "flow: clock tree and timing repair"
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)
	@cat $(FLOW_DIR)/reports/cts_summary.txt

cts: $(FLOW_DIR)/7_cts.odb

# global and detailed routing
$(STAMPS)/route.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call record,$@,$(FLOW_DIR)/7_cts.odb flow/route.tcl $(LAYOUT_SETTINGS) $(SDC_FILES),ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/8_route.odb: $(STAMPS)/route.sha
	@echo "flow: global and detailed routing"
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	@cat $(FLOW_DIR)/reports/route_summary.txt

route: $(FLOW_DIR)/8_route.odb

# fill and final views
$(STAMPS)/finish.sha: $(FLOW_DIR)/8_route.odb FORCE
	$(call record,$@,$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/scan_chains.tsv flow/finish.tcl $(LAYOUT_SETTINGS) $(SDC_FILES))

$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/finish.sha
	@echo "flow: fill and final views"
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/finish.log)
	@cat $(FLOW_DIR)/reports/final_summary.txt

finish: $(FLOW_DIR)/9_final.odb

# GDS with the cells' layouts
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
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
	@timeout 600 $(PYTHON_EXE) flow/units_picture.py --def $< $(addprefix --lef ,$(GDS_LEFS)) --out $@ \
		> $(FLOW_DIR)/units_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/units_picture.log; rm -f $@; exit 1; }
	@tail -2 $(FLOW_DIR)/units_picture.log

units-picture: $(FLOW_DIR)/units.png
