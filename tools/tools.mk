# Tool command lines

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesize: $(call synthesize,OUT_DIR,RTL_FILES,SDC,NUM_CHANNELS,LOG)
synthesize = env SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) NUM_CHANNELS=$(4) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(5) 2>&1

# Run a layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Print the versions
tool_versions = $(SYNTHESIS_TOOL) --version | head -1; $(LAYOUT_TOOL) --version | head -1; poppy --version | head -1; $(EQUIVALENCE_TOOL) --version | head -1

# Prove the placed netlist equal to the RTL: $(call prove_equivalence,FLOW_DIR,RTL_FILES,NUM_CHANNELS)
# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the real folder of the run with its inputs one folder below.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))
EQUIV_SRAM_LIBS = $(foreach macro,$(SRAM_MASTERS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LIBS = $(EQUIV_SRAM_LIBS) $(EQUIV_CELL_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
prove_equivalence = set -e; \
	work=$$(realpath $(1))/equiv; rm -rf $$work; mkdir -p $$work/inputs; \
	echo "equiv: reference from $(words $(2)) RTL files"; \
	$(SYNTHESIS_TOOL) ref --top abeam_cal -G NUM_CHANNELS=$(3) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $$work/inputs/findings.txt -o $$work/inputs/reference.v $(abspath $(2)) > $$work/reference.log 2>&1 \
		|| { tail -5 $$work/reference.log; exit 1; }; \
	$(PYTHON) tools/equiv_netlist.py $(1)/placed.v $$work/inputs/placed.v --remove-port scan_out --scan-source 'scan_in[0]'; \
	sed -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
		tools/equiv.yaml > $$work/job.yaml; \
	echo "equiv: checking in $$work"; \
	start=$$(date +%s); status=0; \
	(cd $$work && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$work/eqcheck.out || tail -5 $$work/eqcheck.out; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
