# Tool command lines

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesize: $(call synthesize,OUT_DIR,RTL_FILES,SDC,NUM_CHANNELS,LOG)
synthesize = env SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) NUM_CHANNELS=$(4) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(5) 2>&1

# Run a layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Print the versions
tool_versions = $(SYNTHESIS_TOOL) --version | head -1; $(LAYOUT_TOOL) --version | head -1; poppy --version | head -1; eqcheck --version | head -1
