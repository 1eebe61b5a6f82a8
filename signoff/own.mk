# Abeam-CAL own sign-off checks

include tools/own.mk

# Layout and netlist under check
# By default the placed design of the flow run, and a netlist written from its layout.
# A layout database (OWN_ODB) is read in place of the DEF where it is given.
# For the final layout: make own-checks OWN_RUN=... OWN_ODB=... OWN_NETLIST=... OWN_SPEF=... OWN_CLOCKS=propagated
# The checks judge these files as they are and never build them, so run the flow first.
OWN_RUN ?= $(or $(FLOW_RUN),channels16)
OWN_OUT ?= build/own/$(OWN_RUN)
OWN_DEF ?= build/flow/$(OWN_RUN)/placed.def
OWN_ODB ?=
OWN_NETLIST ?=
OWN_SPEF ?=
OWN_CHAINS ?= build/flow/$(OWN_RUN)/scan_chains.tsv
OWN_CLOCKS ?= ideal
OWN_TOP := $(DESIGN_TOP)
OWN_THREADS ?= 4
OWN_SIM_SECONDS ?= 1800
OWN_CHECK_SECONDS ?= 600

OWN_SCRIPTS := signoff/scripts
OWN_CASES := tests/cases/own_checks
OWN_MODELS := build/own/models
OWN_RTL ?= $(LEVEL_RTL)
# Bench, own test benches and cases of the level; the ECO's checks take them from its patched copy
OWN_BENCH ?= tb/abeam_cal_tb.sv
OWN_TESTS ?= tests
OWN_CASE_DIR ?= $(CASE_DIR)
# The bench's defines, as the level's design file sets them
OWN_BENCH_DEFINES = BENCH_DESIGN=$(DESIGN_TOP) BENCH_CASES=$(OWN_CASE_DIR)
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

# Targets of the specification
UTILIZATION_PCT := 54
UTILIZATION_TOLERANCE_PCT := 3
SLVT_MAX_PCT := 28
GATED_MIN_PCT := 90
IDLE_MAX_PCT := 15
PARTIAL_MAX_PCT := 60
ANNOTATED_MIN_PCT := 95

# Full-load bar of each grade, release 1.0's 13.633 mW and that scaled by 1.2 for 1.2 GHz
FULL_MAX_MW_abeam_cal := 13.633
FULL_MAX_MW_abeam_cal_1g2 := 16.36
# The derivatives are held to abeam_cal's bar
FULL_MAX_MW_abeam_cal_12ch := 13.633
FULL_MAX_MW_abeam_cal_4ram := 13.633
FULL_MAX_MW := $(FULL_MAX_MW_$(GRADE))

# Bench clock period of the grade, in ns
OWN_PERIOD_NS := $(shell awk 'BEGIN { period = $(CORE_PERIOD_PS) / 1000; if (period > 0) print period }')
$(if $(OWN_PERIOD_NS),,$(error own: no bench period from CORE_PERIOD_PS '$(CORE_PERIOD_PS)' of the grade $(GRADE)))

# Every run takes the level's clock. The cases that land bus writes in exact clk cycles are made for it.
run_period = $(OWN_PERIOD_NS)

.PHONY: own-checks own-checks-fail xsim scan-shift full-scan full-scan-fail pins-kept pins-kept-fail pin-order pin-order-fail gating-check gating-check-fail utilization slvt clock-gating power power-units power-toggles leakage-vt port-offsets own-always
own-always:

# The grades keep release 1.0's pin file. The derivative's outline moves its pins, so it keeps their edges,
# layers and order.
OWN_PIN_CHECK_abeam_cal_12ch := pin-order
OWN_PIN_CHECK := $(or $(OWN_PIN_CHECK_$(GRADE)),pins-kept)

own-checks: xsim scan-shift full-scan $(OWN_PIN_CHECK) gating-check utilization slvt port-offsets clock-gating power power-units leakage-vt landing-check

OWN_LAYOUT_INPUTS = CHECK_ODB=$(OWN_ODB) CHECK_DEF=$(OWN_DEF)

# Run a simulation with its log, and pass it only on its own PASS line
# $(call run_simulation,NAME,COMMAND,LOG,WORD)
run_simulation = set -o pipefail; status=0; timeout $(OWN_SIM_SECONDS) $(2) 2>&1 | tee $(3) || status=$$?; \
	if grep -qx '$(4) FAIL' $(3); then echo "$(1): FAIL, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, the simulation stopped with status $$status (124 is a time-out), see $(3)"; exit 1; fi; \
	if ! grep -qx '$(4) PASS' $(3); then echo "$(1): FAIL, no $(4) PASS in $(3)"; exit 1; fi

# Run a check script with its log, showing its own lines and errors
# $(call run_script,NAME,SETTINGS,SCRIPT,LOG)
run_script = set -o pipefail; env $(2) timeout $(OWN_CHECK_SECONDS) $(call run_own_script,$(3)) 2>&1 | tee $(4) \
	| grep --line-buffered -E '^($(1):|Error|\[ERROR)'

# Pass only when a check fails with the given message
# $(call expect_failure,NAME,COMMAND,MESSAGE,LOG)
expect_failure = mkdir -p $(dir $(4)); \
	if ( $(2) ) > $(4) 2>&1; then echo "$(1): passed on its bad input, see $(4)"; exit 1; fi; \
	if ! grep -q '$(3)' $(4); then echo "$(1): failed without the message '$(3)', see $(4)"; tail -5 $(4); exit 1; fi; \
	echo "$(1): fails as it should: $$(grep -m1 '$(3)' $(4))"

# Cell and SRAM models for simulation
# The kit has models of its RVT cells only, so the LVT and SLVT models are copies under their names.
CELL_MODELS := $(OWN_MODELS)/cells_R.v $(OWN_MODELS)/cells_L.v $(OWN_MODELS)/cells_SL.v
SRAM_MODELS := $(OWN_MODELS)/$(HISTORY_MACRO).v $(OWN_MODELS)/fakeram7_256x32.v sim/fakeram7_128x64.v

$(OWN_MODELS)/cells_R.v:
	@mkdir -p $(@D)
	cat $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/stdcell/empty.v > $@

$(OWN_MODELS)/cells_L.v $(OWN_MODELS)/cells_SL.v: $(OWN_MODELS)/cells_%.v: $(OWN_MODELS)/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Correct the kit's models of these SRAMs, which OR a written word into the old one
$(OWN_MODELS)/fakeram_256x64.v $(OWN_MODELS)/fakeram_256x128.v $(OWN_MODELS)/fakeram7_256x32.v: $(OWN_MODELS)/%.v:
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $(KIT_VERILOG)/$*.v > $@
	grep -q '<= wd_in;' $@

# Copy of the netlist under check, or one written from the DEF
# The copy and the records of the layout and the bench period change only when their content does, so later
# steps rerun only then.
CHECK_NETLIST := $(OWN_OUT)/netlist.v

$(CHECK_NETLIST): own-always
	@mkdir -p $(@D)
	@$(if $(OWN_NETLIST),cp $(OWN_NETLIST) $@.part,$(call run_script,netlist,$(OWN_LAYOUT_INPUTS) CHECK_NETLIST=$@.part,$(OWN_SCRIPTS)/write_netlist.tcl,$(@D)/netlist.log))
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "netlist: $@ is new"; fi

$(OWN_OUT)/layout.sha: own-always
	@mkdir -p $(@D)
	@sha256sum $(or $(OWN_ODB),$(OWN_DEF)) $(OWN_SPEF) > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "layout: $(or $(OWN_ODB),$(OWN_DEF)) is new"; fi

$(OWN_OUT)/period.txt: own-always
	@mkdir -p $(@D)
	@echo "+period_ns=$(OWN_PERIOD_NS)" > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "period: bench at $(OWN_PERIOD_NS) ns is new"; fi

# Four-state run from reset at the level's clock, on the RTL and on the netlist
XSIM_NETLIST ?= $(CHECK_NETLIST)

# Control registers by their RTL path, or by their flops in the netlist
XSIM_RTL_DEFINES = +define+XSIM_CAL=$(patsubst %.,%,dut.$(DESIGN_PREFIX))
XSIM_REGISTER_DIR = $(OWN_OUT)/xsim/registers
XSIM_REGISTERS = $(if $(XSIM_NETLIST),$(XSIM_REGISTER_DIR)/xsim_registers.svh)
XSIM_NETLIST_DEFINES = +define+XSIM_NETLIST_REGISTERS +incdir+$(XSIM_REGISTER_DIR)
XSIM_REGISTER_WIDTHS = control:3 chan_en:$(NUM_CHANNELS) code_lag:8 irq_enable:4 coef_set0:32 coef_set1:30 man_cw_chan:4 mode:2

# List the flops with their QN pins, and stop where a register, a bit or the QN pin is missing
$(XSIM_REGISTER_DIR)/xsim_registers.svh: $(XSIM_NETLIST)
	@mkdir -p $(@D)
	@awk -v prefix='$(DESIGN_PREFIX)' -v widths='$(XSIM_REGISTER_WIDTHS)' -v netlist='$<' ' \
	BEGIN { print "// Control register flops of " netlist ", which make writes for tests/xsim_tb.sv" } \
	substr($$2, 1, 1) == "\\" && index($$2, "\\" prefix) == 1 { \
		name = substr($$2, length(prefix) + 2); sub(/\$$.*/, "", name); \
		if (name !~ /^(u_csr\.(control|chan_en|code_lag|irq_enable|coef_set0|coef_set1|man_cw_chan)|u_est\.u_seq\.mode)\[[0-9]+\]$$/) next; \
		if ($$1 !~ /^(SDFH|DFFHQN)x[0-9]+_ASAP7_75t_/) { print "xsim: " $$2 " is a " $$1 ", whose QN pin the check does not know" > "/dev/stderr"; failed = 1 } \
		register = name; sub(/\[.*/, "", register); sub(/.*\./, "", register); \
		bit = name; sub(/.*\[/, "", bit); sub(/\]/, "", bit); \
		count[register]++; if (bit + 1 > width[register]) width[register] = bit + 1; \
		lines[++total] = sprintf("  assign netlist_%s[%d] = ~dut.%s .QN;", register, bit, $$2) } \
	END { registers = split(widths, pairs, " "); \
		for (i = 1; i <= registers; i++) { split(pairs[i], pair, ":"); \
			if (count[pair[1]] != pair[2] || width[pair[1]] != pair[2]) { \
				printf "xsim: %d flops of %s up to bit %d in %s, where %d are expected\n", count[pair[1]], pair[1], width[pair[1]] - 1, netlist, pair[2] > "/dev/stderr"; failed = 1 } \
			printf "  wire [%d:0] netlist_%s;\n", pair[2] - 1, pair[1] } \
		for (i = 1; i <= total; i++) print lines[i]; \
		exit failed }' $< > $@.part
	@mv $@.part $@
	@echo "xsim: $$(grep -c assign $@) control register flops of $< listed in $@"

# $(call xsim_run,DESIGN_FILES,PLUSARGS)
xsim_run = $(call simulate_four_state,$(1) $(SRAM_MODELS) $(OWN_TESTS)/xsim_tb.sv,$(CELL_MODELS),xsim_tb,+period_ns=$(OWN_PERIOD_NS) $(2))

.PHONY: xsim-fail xsim-seeds xsim-seeds-fail

xsim: xsim-seeds $(SRAM_MODELS) $(CELL_MODELS) $(XSIM_NETLIST) $(XSIM_REGISTERS)
	@mkdir -p $(OWN_OUT)/xsim
	@echo "xsim: RTL at $(OWN_PERIOD_NS) ns"
	@$(call run_simulation,xsim,$(call xsim_run,$(OWN_RTL) $(XSIM_RTL_DEFINES),),$(OWN_OUT)/xsim/rtl.log,XSIM)
	@$(if $(XSIM_NETLIST),echo "xsim: netlist $(XSIM_NETLIST) at $(OWN_PERIOD_NS) ns"; $(call run_simulation,xsim,$(call xsim_run,$(XSIM_NETLIST) $(XSIM_NETLIST_DEFINES),),$(OWN_OUT)/xsim/netlist.log,XSIM),echo "xsim: no netlist given")
	@echo "xsim: PASS"

# The bad run forces irq unknown for three clk cycles
xsim-fail: xsim-seeds-fail $(SRAM_MODELS) $(CELL_MODELS)
	@$(call expect_failure,xsim,timeout $(OWN_SIM_SECONDS) $(call xsim_run,$(OWN_RTL) $(XSIM_RTL_DEFINES),+force_unknown=irq),xsim: unknown control output at [0-9.]* ns: irq,$(OWN_OUT)/fail/xsim.log)

# Runs from random power-up states, each ended four cycles after the reset
# The four-state run of the RTL misses an output or control register that keeps its power-up value in the
# cycle after E3, behind a clock gate whose enable register powers up closed, because the unknown gated clock
# still clears it at E3. The cell models of the netlist show it as unknown instead, so the netlist takes fewer
# seeds, each about 5 s long at 16 channels.
XSIM_SEEDS ?= 400
XSIM_NETLIST_SEEDS ?= 25

# $(call xsim_seed_runs,DESIGN_FILES,LOG_DIR,SEEDS)
xsim_seed_runs = mkdir -p $(2); ran=0; for seed in $$(seq 1 $(3)); do status=0; \
	timeout $(OWN_SIM_SECONDS) $(call simulate_random_start,$(1) $(SRAM_MODELS) $(OWN_TESTS)/xsim_tb.sv,$(CELL_MODELS),xsim_tb,+period_ns=$(OWN_PERIOD_NS) +reset_only,$(DESIGN_TOP),$$seed) \
		> $(2)/seed.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'XSIM PASS' $(2)/seed.log; then mv $(2)/seed.log $(2)/seed_$$seed.log; \
		line=$$(grep -m1 -i -E 'error|not low|unknown' $(2)/seed_$$seed.log || echo "no XSIM PASS"); \
		echo "xsim-seeds: FAIL at seed $$seed after $$ran passed, status $$status: $$line"; \
		echo "xsim-seeds: see $(2)/seed_$$seed.log"; exit 1; fi; \
	ran=$$((ran + 1)); [ $$((ran % 100)) -ne 0 ] || echo "xsim-seeds: $$ran seeds passed"; done; \
	if [ $$ran -eq 0 ]; then echo "xsim-seeds: FAIL, no seed ran of '$(3)'"; exit 1; fi; \
	echo "xsim-seeds: $$ran seeds ran, $$ran passed"

xsim-seeds: $(SRAM_MODELS) $(CELL_MODELS) $(XSIM_NETLIST) $(XSIM_REGISTERS)
	@echo "xsim-seeds: RTL from $(XSIM_SEEDS) random power-up states at $(OWN_PERIOD_NS) ns"
	@$(call xsim_seed_runs,$(OWN_RTL) $(XSIM_RTL_DEFINES),$(OWN_OUT)/xsim/seeds_rtl,$(XSIM_SEEDS))
	@$(if $(XSIM_NETLIST),echo "xsim-seeds: netlist $(XSIM_NETLIST) from $(XSIM_NETLIST_SEEDS) random power-up states"; $(call xsim_seed_runs,$(XSIM_NETLIST) $(XSIM_NETLIST_DEFINES),$(OWN_OUT)/xsim/seeds_netlist,$(XSIM_NETLIST_SEEDS)),echo "xsim-seeds: no netlist given")
	@echo "xsim-seeds: PASS"

# The bad input takes the reset term out of the enable of the lanes' output clock gates
XSIM_SEEDS_DIR := $(OWN_OUT)/fail/xsim_seeds
XSIM_SEEDS_MESSAGE := xsim: core output not low in reset at [0-9.]* ns, in the clk cycle after E3: cx[01]_[iq]=

xsim-seeds-fail: xsim-registers-fail $(SRAM_MODELS) $(CELL_MODELS)
	@$(call patched_rtl,xsim-seeds,$(OWN_CASES)/xsim_output_gate.patch,$(XSIM_SEEDS_DIR))
	@$(call expect_failure,xsim-seeds,$(call xsim_seed_runs,$(XSIM_SEEDS_DIR)/rtl/*.v $(XSIM_RTL_DEFINES),$(XSIM_SEEDS_DIR),$(XSIM_SEEDS)),$(XSIM_SEEDS_MESSAGE),$(XSIM_SEEDS_DIR)/check.log)

# The bad input takes the reset term out of the enable of the register block's clock gate, as release 6.1 had it
XSIM_REGISTERS_DIR := $(OWN_OUT)/fail/xsim_registers
XSIM_REGISTERS_MESSAGE := xsim: control register not at its reset value at [0-9.]* ns, in the clk cycle after E3: u_csr\.

.PHONY: xsim-registers-fail

xsim-registers-fail: $(SRAM_MODELS) $(CELL_MODELS)
	@$(call patched_rtl,xsim-registers,$(OWN_CASES)/xsim_register_gate.patch,$(XSIM_REGISTERS_DIR))
	@$(call expect_failure,xsim-registers,$(call xsim_seed_runs,$(XSIM_REGISTERS_DIR)/rtl/*.v $(XSIM_RTL_DEFINES),$(XSIM_REGISTERS_DIR),$(XSIM_SEEDS)),$(XSIM_REGISTERS_MESSAGE),$(XSIM_REGISTERS_DIR)/check.log)

# Scan shift through every chain of the netlist
scan-shift: $(SRAM_MODELS) $(CELL_MODELS) $(CHECK_NETLIST)
	@mkdir -p $(OWN_OUT)/scan
	@test -s $(OWN_CHAINS) || { echo "scan-shift: FAIL, no chain list at $(OWN_CHAINS)"; exit 1; }
	@$(call run_simulation,scan-shift,$(call simulate_four_state,$(CHECK_NETLIST) $(SRAM_MODELS) $(OWN_TESTS)/scan_tb.sv,$(CELL_MODELS),scan_tb,+chains=$(OWN_CHAINS)),$(OWN_OUT)/scan/shift.log,SCAN)
	@echo "scan-shift: PASS"

# Instance of abeam_cal in the bench and its channel count, for the test benches that reach into it
CAL_INSTANCE_abeam_cal_12ch := bench.dut.u_cal
CAL_INSTANCE_abeam_cal_4ram := bench.dut.u_cal
CAL_INSTANCE := $(or $(CAL_INSTANCE_$(GRADE)),bench.dut)
CAL_DEFINES = +define+CAL_INSTANCE=$(CAL_INSTANCE) +define+CAL_CHANNELS=$(NUM_CHANNELS)

# Gate and load enable checks on the RTL, over the whole of each run
# A level whose history keeps each lane in one 256x128 macro has the gates of its lanes in place of the banks'.
GATING_RUNS := partial idle workload enable_sweep
GATING_DIR := $(OWN_OUT)/gating
GATING_DEFINES := $(CAL_DEFINES) $(if $(filter fakeram_256x128,$(HISTORY_MACRO)),+define+HISTORY_LANE_MACROS)
GATING_INPUTS := $(SRAM_MODELS) $(CELL_MODELS) $(OWN_BENCH) $(OWN_TESTS)/gating_tb.sv \
	$(foreach run,$(GATING_RUNS),$(OWN_CASE_DIR)/$(run)/stim.hex)

# $(call gating_runs,RTL,LOG_DIR)
gating_runs = $(foreach run,$(GATING_RUNS),echo "gating: $(run) run"; \
	$(call run_simulation,gating,$(call simulate_four_state,$(1) $(SRAM_MODELS) $(OWN_BENCH) $(OWN_TESTS)/gating_tb.sv $(GATING_DEFINES),$(CELL_MODELS),gating_tb,+test=$(run) +period_ns=$(call run_period,$(run))),$(2)/$(run).log,GATING);)

gating-check: $(GATING_INPUTS)
	@mkdir -p $(GATING_DIR)
	@echo "gating: $(NUM_CHANNELS) channels, abeam_cal at $(CAL_INSTANCE)"
	@$(call gating_runs,$(OWN_RTL),$(GATING_DIR))
	@echo "gating-check: PASS"

# RTL copies with one enable held on or late, and the check that must catch each
# The first run, partial, catches every one of them.
GATING_MUTANTS := pipe_load capture fetch_load stage_load line_live state_clock number_load dump_load late_wake \
	active_load round_tag record_all seq_awake
GATING_MESSAGE_pipe_load := gating: pipeline gate failed
GATING_MESSAGE_capture := gating: P0 registers failed
GATING_MESSAGE_fetch_load := gating: fetch gate parked failed
GATING_MESSAGE_stage_load := gating: stage gate failed
GATING_MESSAGE_line_live := gating: delay line failed
GATING_MESSAGE_state_clock := gating: macro clock failed.*u_state
GATING_MESSAGE_number_load := gating: quiet gate failed.*u_number_gate
GATING_MESSAGE_dump_load := gating: quiet gate failed.*u_dump_gate
GATING_MESSAGE_late_wake := gating: sequencer wake failed
GATING_MESSAGE_active_load := gating: active gate failed
GATING_MESSAGE_round_tag := gating: round tag gate failed.*gen_tag_stage
GATING_MESSAGE_record_all := gating: record gate failed
GATING_MESSAGE_seq_awake := gating: sequencer gate failed

# Patched copies of the lane macros' gates: lane_clock clocks a lane's macro in every cycle, lane_load holds
# the lanes' input gate open, lane_wdata loads the write data for reads too, and lane_rdata loads the read
# data after writes too.
GATING_PATCHED_fakeram_256x128 := lane_clock lane_load lane_wdata lane_rdata
GATING_PATCHED := $(GATING_PATCHED_$(HISTORY_MACRO))
GATING_MESSAGE_lane_clock := gating: macro clock failed.*u_hist_lane[01] pulsed with chip enable 0
GATING_MESSAGE_lane_load := gating: quiet gate failed.*u_lane_gate
GATING_MESSAGE_lane_wdata := gating: write data gate failed.*lane_input.[01]..u_wdata_gate) open with no dump write
GATING_MESSAGE_lane_rdata := gating: read data gate failed.*u_hist_lane[01].u_rdata_gate) open with no macro read

gating-check-fail: $(GATING_INPUTS)
	@$(foreach mutant,$(GATING_MUTANTS),bash $(OWN_CASES)/gating_mutant.sh $(mutant) $(GATING_DIR)/$(mutant) $(OWN_RTL) || exit 1; \
		$(call expect_failure,gating-check $(mutant),$(call gating_runs,$(GATING_DIR)/$(mutant)/*.v,$(GATING_DIR)/$(mutant)),$(GATING_MESSAGE_$(mutant)),$(GATING_DIR)/$(mutant)/check.log);)
	@$(foreach mutant,$(GATING_PATCHED),$(call patched_rtl,gating-check $(mutant),$(OWN_CASES)/gating_$(mutant).patch,$(GATING_DIR)/$(mutant)); \
		$(call expect_failure,gating-check $(mutant),$(call gating_runs,$(GATING_DIR)/$(mutant)/rtl/*.v,$(GATING_DIR)/$(mutant)),$(GATING_MESSAGE_$(mutant)),$(GATING_DIR)/$(mutant)/check.log);)
	@echo "gating-check-fail: PASS, every mutant is caught"

# Bench runs of the sign-off configuration, each case once and reset_both twice
BENCH_RUNS := partial workload idle ahb chirp enable gaps limits reset_fabric reset_both_1 reset_both_2 history \
	fill_irq enable_sweep round_cut double_copy double_copy_short readback_copies skip_copies park_marks
BENCH_ARGS_reset_both_1 := +test=reset_both +seed=1
BENCH_ARGS_reset_both_2 := +test=reset_both +seed=2
# The bench takes the first +period_ns, so history keeps its 4 ns in every grade.
BENCH_ARGS_history := +test=history +period_ns=4
bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(call run_period,$(1))
bench_case = $(patsubst reset_both_%,reset_both,$(1))

# Copy of the RTL with one patch of the own cases applied
# $(call patched_rtl,NAME,PATCH,DIR)
patched_rtl = rm -rf $(3); mkdir -p $(3)/rtl; cp $(OWN_RTL) $(3)/rtl/; \
	patch -p1 -s -d $(3) --no-backup-if-mismatch < $(2) > $(3)/patch.log 2>&1 \
	|| { echo "$(1): $(2) does not apply to the RTL"; cat $(3)/patch.log; exit 1; }; \
	echo "$(1): $(notdir $(2)) applied in $(3)"

# Operand hold assertions of release 3.0 on every bench run
HOLD_DIR := $(OWN_OUT)/hold
HOLD_FILES := $(OWN_BENCH) $(OWN_TESTS)/power_hold.sv $(OWN_TESTS)/power_hold_tb.sv
HOLD_INPUTS := $(SRAM_MODELS) $(CELL_MODELS) $(HOLD_FILES) \
	$(foreach run,$(BENCH_RUNS),$(OWN_CASE_DIR)/$(call bench_case,$(run))/stim.hex)

# $(call hold_runs,RTL,LOG_DIR,RUNS)
hold_runs = $(foreach run,$(3),echo "power-hold: $(run) run"; \
	$(call run_simulation,power-hold,$(call simulate_four_state,$(1) $(SRAM_MODELS) $(HOLD_FILES),$(CELL_MODELS),power_hold_tb,$(call bench_args,$(run))),$(2)/$(run).log,HOLD);)

.PHONY: hold-check hold-check-fail

# Fail also when a run's counts are missing or no hold of a kind was checked
hold-check: $(HOLD_INPUTS)
	@mkdir -p $(HOLD_DIR)
	@start=$$(date +%s); $(call hold_runs,$(OWN_RTL),$(HOLD_DIR),$(BENCH_RUNS)) \
	seconds=$$(( $$(date +%s) - start )); \
	for run in $(BENCH_RUNS); do grep -q '^power-hold: .* run, [0-9]* adds after a skip, [0-9]* held line reads, [0-9]* writes and [0-9]* operand loads checked$$' $(HOLD_DIR)/$$run.log \
		|| { echo "hold-check: FAIL, no counts in $(HOLD_DIR)/$$run.log"; exit 1; }; done; \
	cat $(foreach run,$(BENCH_RUNS),$(HOLD_DIR)/$(run).log) | sed -n 's/^power-hold: .* run, \([0-9]*\) adds after a skip, \([0-9]*\) held line reads, \([0-9]*\) writes and \([0-9]*\) operand loads checked$$/\1 \2 \3 \4/p' \
		| awk -v runs=$(words $(BENCH_RUNS)) -v seconds=$$seconds '{ for (i = 1; i <= 4; i++) total[i] += $$i; lines++ } \
		END { printf "hold-check: %d runs in %d s, %d adds after a skip, %d held line reads, %d writes, %d operand loads\n", lines, seconds, total[1], total[2], total[3], total[4]; \
		if (lines != runs || total[1] == 0 || total[2] == 0 || total[3] == 0 || total[4] == 0) { print "hold-check: FAIL, a run or a kind of hold was not checked"; exit 1 } \
		print "hold-check: PASS" }'

# RTL copies that read the operands as release 2.1 did, which only the assertions see
# The first run, partial, catches each of them.
HOLD_MUTANTS := hold_sum_read hold_term hold_line_read
HOLD_MESSAGE_hold_sum_read := power-hold: correlator sums moved into their add
HOLD_MESSAGE_hold_term := power-hold: correlator term moved into its add
HOLD_MESSAGE_hold_line_read := power-hold: delay-line read moved after a skipped sample

hold-check-fail: $(HOLD_INPUTS)
	@$(foreach mutant,$(HOLD_MUTANTS),$(call patched_rtl,hold-check $(mutant),$(OWN_CASES)/$(mutant).patch,$(HOLD_DIR)/$(mutant)); \
		$(call expect_failure,hold-check $(mutant),$(call hold_runs,$(HOLD_DIR)/$(mutant)/rtl/*.v,$(HOLD_DIR)/$(mutant),$(BENCH_RUNS)),$(HOLD_MESSAGE_$(mutant)),$(HOLD_DIR)/$(mutant)/check.log);)
	@echo "hold-check-fail: PASS, every mutant is caught"

# Full scan: every register of the layout is a scan flop on a stitched chain
full-scan:
	@mkdir -p $(OWN_OUT)
	@set -o pipefail; timeout $(OWN_CHECK_SECONDS) $(PYTHON) flow/check_floorplan.py --def $(OWN_DEF) --settings flow/settings.tcl --full-scan \
		| tee $(OWN_OUT)/full_scan.log | grep -E '^(full-scan:|  FAIL|check inputs)'

# The bad layout takes the tenth flop of chain 1 off its chain and joins its neighbours
full-scan-fail:
	@mkdir -p $(OWN_OUT)/fail
	@$(PYTHON) $(OWN_CASES)/off_chain.py --def $(OWN_DEF) --chains $(OWN_CHAINS) --out $(OWN_OUT)/fail/off_chain.def
	@$(call expect_failure,full-scan,$(PYTHON) flow/check_floorplan.py --def $(OWN_OUT)/fail/off_chain.def --settings flow/settings.tcl --full-scan,full-scan: FAIL scan chains,$(OWN_OUT)/fail/full_scan.log)

# Pins of the layout against release 1.0's pin file: same pins, edges, layers, centres and order
OWN_PINS ?= build/flow/$(OWN_RUN)/views/$(DESIGN_TOP)_pins.txt
PINS_KEPT := flow/pins_release_1_0.txt
pins_compare = test -s $(2) || { echo "pins-kept: FAIL, no pin file at $(2)"; exit 1; }; \
	if diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)) > $(OWN_OUT)/pins_kept.diff; then \
	echo "pins-kept: PASS, $$(grep -vc '^\#' $(2)) pins as in $(1)"; \
	else echo "pins-kept: FAIL, $$(grep -c '^>' $(OWN_OUT)/pins_kept.diff) lines differ from $(1), first: $$(grep -m1 '^>' $(OWN_OUT)/pins_kept.diff)"; exit 1; fi

pins-kept:
	@mkdir -p $(OWN_OUT)
	@$(call pins_compare,$(PINS_KEPT),$(OWN_PINS))

# The bad pin file moves the first north pin by one track
pins-kept-fail:
	@mkdir -p $(OWN_OUT)/fail
	@awk '!done && / north / { $$5 = sprintf("%.3f", $$5 + 0.096); done = 1 } { print }' $(OWN_PINS) > $(OWN_OUT)/fail/pins_moved.txt
	@$(call expect_failure,pins-kept,$(call pins_compare,$(PINS_KEPT),$(OWN_OUT)/fail/pins_moved.txt),pins-kept: FAIL.* lines differ,$(OWN_OUT)/fail/pins_kept.log)

# Pin edges, layers and order of the layout against release 1.0's pin file, for a level whose pins move
pin-order:
	@mkdir -p $(OWN_OUT)
	@set -o pipefail; timeout $(OWN_CHECK_SECONDS) $(PYTHON) $(OWN_SCRIPTS)/pin_order.py --def $(OWN_DEF) --pins $(PINS_KEPT) \
		| tee $(OWN_OUT)/pin_order.log

# The bad layout swaps the first two west pins
pin-order-fail:
	@mkdir -p $(OWN_OUT)/fail
	@$(PYTHON) $(OWN_CASES)/swapped_pins.py --def $(OWN_DEF) --out $(OWN_OUT)/fail/swapped_pins.def
	@$(call expect_failure,pin-order,$(PYTHON) $(OWN_SCRIPTS)/pin_order.py --def $(OWN_OUT)/fail/swapped_pins.def --pins $(PINS_KEPT),pin-order: FAIL. west edge: pin 0 is,$(OWN_OUT)/fail/pin_order.log)

# Utilization of the layout
utilization:
	@mkdir -p $(OWN_OUT)
	@$(call run_script,utilization,$(OWN_LAYOUT_INPUTS) UTILIZATION_PCT=$(UTILIZATION_PCT) \
		UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT),$(OWN_SCRIPTS)/utilization.tcl,$(OWN_OUT)/utilization.log)

# SLVT share and clock-gated flops of the netlist
slvt: $(CHECK_NETLIST)
	@$(call run_script,slvt,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_TOP=$(OWN_TOP) SLVT_MAX_PCT=$(SLVT_MAX_PCT),$(OWN_SCRIPTS)/slvt.tcl,$(OWN_OUT)/slvt.log)

# Port registers against the mean clock arrival, at SS and FF with the sign-off parasitics
PORT_OFFSET_MAX_PS := 10
PORT_OFFSET_INPUTS = CHECK_ODB=$(OWN_ODB) CHECK_SPEF_SS=$(dir $(OWN_SPEF))SS.spef CHECK_SPEF_FF=$(dir $(OWN_SPEF))FF.spef

port-offsets:
	@$(call run_script,port-offsets,$(PORT_OFFSET_INPUTS) PORT_OFFSET_MAX_PS=$(PORT_OFFSET_MAX_PS),$(OWN_SCRIPTS)/port_offsets.tcl,$(OWN_OUT)/port_offsets.log)

clock-gating: $(CHECK_NETLIST)
	@$(call run_script,clock-gating,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_TOP=$(OWN_TOP) GATED_MIN_PCT=$(GATED_MIN_PCT),$(OWN_SCRIPTS)/clock_gating.tcl,$(OWN_OUT)/clock_gating.log)

# Power windows, by stim line, first and last
# workload: the bench's steady-state window, three whole dumps after the init pass
# partial: dump 1, the first whole dump after the init pass
# idle: from after the last register access to the end of the case
# A dump's window starts 51 cycles before the dump_done of the dump ahead of it and ends 52 cycles before
# its own, the model's cycles of those events, so the windows of each channel count differ.
POWER_RUNS := workload partial idle
POWER_WINDOW_workload_16 := 8657 33232
POWER_WINDOW_partial_16 := 8807 16998
POWER_WINDOW_idle_16 := 1000 3479
POWER_WINDOW_workload_12 := 6599 25030
POWER_WINDOW_partial_12 := 6749 12892
POWER_WINDOW_idle_12 := 1000 3479
$(foreach run,$(POWER_RUNS),$(eval POWER_WINDOW_$(run) := $(POWER_WINDOW_$(run)_$(NUM_CHANNELS))))
$(foreach run,$(POWER_RUNS),$(if $(POWER_WINDOW_$(run)),,$(error own: no power window of the $(run) run at $(NUM_CHANNELS) channels)))
POWER_DIR := $(OWN_OUT)/power
POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
POWER_BARS := FULL_MAX_MW=$(FULL_MAX_MW) PARTIAL_MAX_PCT=$(PARTIAL_MAX_PCT) IDLE_MAX_PCT=$(IDLE_MAX_PCT)

# Keep the activity files beside their reports
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)

# Simulate a bench run on the netlist, with the activity of its window
$(POWER_DIR)/%.vcd: $(CHECK_NETLIST) $(OWN_OUT)/period.txt $(SRAM_MODELS) $(CELL_MODELS) $(OWN_BENCH) $(OWN_TESTS)/power_tb.sv $(OWN_CASE_DIR)/%/stim.hex
	@mkdir -p $(@D)
	@echo "power: simulating the $* run on $(CHECK_NETLIST), stim lines $(POWER_WINDOW_$*)"
	@$(call run_simulation,power,$(call simulate_four_state,$(CHECK_NETLIST) $(SRAM_MODELS) $(OWN_BENCH) $(OWN_TESTS)/power_tb.sv,$(CELL_MODELS),power_tb,+test=$* +period_ns=$(OWN_PERIOD_NS) +window_first=$(word 1,$(POWER_WINDOW_$*)) +window_last=$(word 2,$(POWER_WINDOW_$*)) +activity=$@.part),$(@:.vcd=.sim.log),BENCH)
	@mv $@.part $@

# Report the power of a run at TT
$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd $(OWN_OUT)/layout.sha $(OWN_SCRIPTS)/power.tcl $(OWN_SCRIPTS)/kit.tcl constraints/func.sdc constraints/common.sdc
	@$(call run_script,power,CHECK_RUN=$* $(OWN_LAYOUT_INPUTS) CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(OWN_SPEF) \
		CHECK_CLOCKS=$(OWN_CLOCKS) CHECK_ACTIVITY=$< CHECK_SIM_LOG=$(@:.rpt=.sim.log) CHECK_SCOPE=power_tb/bench/dut \
		CHECK_REPORT=$@.part CHECK_CELLS=$(@:.rpt=.cells) ANNOTATED_MIN_PCT=$(ANNOTATED_MIN_PCT),$(OWN_SCRIPTS)/power.tcl,$(@:.rpt=.log))
	@mv $@.part $@

power: $(POWER_REPORTS)
	@set -o pipefail; env $(POWER_BARS) tclsh $(OWN_SCRIPTS)/power_ratios.tcl $(POWER_REPORTS) | tee $(POWER_DIR)/ratios.txt

# Power of each unit in the three runs, from the same layout and activity as the reports
POWER_CLOCKS := clk hclk

$(POWER_DIR)/connectivity.txt: $(OWN_OUT)/layout.sha $(OWN_SCRIPTS)/connectivity.tcl $(OWN_SCRIPTS)/kit.tcl
	@mkdir -p $(@D)
	@$(call run_script,connectivity,$(OWN_LAYOUT_INPUTS) CHECK_REPORT=$@.part,$(OWN_SCRIPTS)/connectivity.tcl,$(@D)/connectivity.log)
	@mv $@.part $@

$(POWER_DIR)/units.txt: $(POWER_REPORTS) $(POWER_DIR)/connectivity.txt $(OWN_SCRIPTS)/power_units.py
	@$(PYTHON) $(OWN_SCRIPTS)/power_units.py --connectivity $(POWER_DIR)/connectivity.txt --clocks $(POWER_CLOCKS) \
		$(foreach run,$(POWER_RUNS),--$(run) $(POWER_DIR)/$(run).cells $(POWER_DIR)/$(run).rpt) $(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) \
		--out $@.part > $(@:.txt=.log) 2>&1 \
		|| { tail -3 $(@:.txt=.log); exit 1; }
	@grep -E '^(standard cells|partial/full)' $@.part
	@mv $@.part $@

power-units: $(POWER_DIR)/units.txt

# Leakage at TT by Vt flavour, from the full-load run's cell powers
$(POWER_DIR)/leakage_vt.txt: $(POWER_DIR)/workload.rpt $(OWN_SCRIPTS)/leakage_vt.py
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/leakage_vt.py $(POWER_DIR)/workload.cells | tee $@.part
	@mv $@.part $@

leakage-vt: $(POWER_DIR)/leakage_vt.txt

# Toggles of each unit in the full and partial runs, which take a few minutes to count
$(POWER_DIR)/toggles.txt: $(POWER_DIR)/workload.vcd $(POWER_DIR)/partial.vcd $(POWER_DIR)/connectivity.txt $(OWN_SCRIPTS)/power_toggles.py $(OWN_SCRIPTS)/power_units.py
	@$(PYTHON) $(OWN_SCRIPTS)/power_toggles.py --connectivity $(POWER_DIR)/connectivity.txt --clocks $(POWER_CLOCKS) \
		$(foreach run,workload partial,--$(run) $(POWER_DIR)/$(run).vcd $(POWER_DIR)/$(run).sim.log) --out $@.part > $(@:.txt=.log) 2>&1 \
		|| { tail -3 $(@:.txt=.log); exit 1; }
	@mv $@.part $@
	@echo "power-toggles: $@ written"

power-toggles: $(POWER_DIR)/toggles.txt

# Bus write landings of the exact cases on the RTL, at the level's clock and at two hclk phases
# A case named NAME_seed1 is made for the hclk phase of +seed=1.
LANDING_RUNS := enable_sweep enable_sweep_seed1 fill_irq fill_irq_seed1
LANDING_DIR := $(OWN_OUT)/landing
LANDING_CSR_abeam_cal_12ch := bench.dut.u_cal.u_csr
LANDING_CSR_abeam_cal_4ram := bench.dut.u_cal.u_csr
LANDING_CSR := $(or $(LANDING_CSR_$(GRADE)),bench.dut.u_csr)
landing_args = +test=$(1) $(if $(filter %_seed1,$(1)),+seed=1) +period_ns=$(OWN_PERIOD_NS)
landing_offsets = $(if $(filter fill_irq%,$(1)),fill,chirp)
LANDING_COMPARE = timeout $(OWN_CHECK_SECONDS) $(PYTHON) $(OWN_SCRIPTS)/landing_check.py

.PHONY: landing-check landing-check-fail

# Compare the landings also when the bench fails, since a moved landing fails both
landing-check: $(SRAM_MODELS) $(CELL_MODELS) $(foreach run,$(LANDING_RUNS),$(OWN_CASE_DIR)/$(run)/stim.hex)
	@mkdir -p $(LANDING_DIR)
	@status=0; \
	$(foreach run,$(LANDING_RUNS),echo "landing: simulating $(run) on the RTL, $(call landing_args,$(run))"; \
	( $(call run_simulation,landing,$(call simulate_four_state,$(OWN_RTL) $(SRAM_MODELS) $(OWN_BENCH) $(OWN_TESTS)/landing_tb.sv +define+LANDING_CSR=$(LANDING_CSR),$(CELL_MODELS),landing_tb,$(call landing_args,$(run))),$(LANDING_DIR)/$(run).log,BENCH) ) || status=1; \
	$(LANDING_COMPARE) --offsets $(call landing_offsets,$(run)) --log $(LANDING_DIR)/$(run).log --record $(OWN_CASE_DIR)/$(run)/landings.txt > $(LANDING_DIR)/$(run).check 2>&1 || status=1; \
	grep -E '^landing-check: (PASS|FAIL)' $(LANDING_DIR)/$(run).check || { echo "landing-check: FAIL, no verdict in $(LANDING_DIR)/$(run).check"; status=1; };) \
	echo "landing-check: $(words $(LANDING_RUNS)) runs at $(OWN_PERIOD_NS) ns $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# The bad records of each level move write 6 of enable_sweep from k+1 to k, one cycle earlier, and W1C
# write 3 of fill_irq from m+1 to m.
# A level on abeam_cal's cases takes its bad records.
LANDING_BAD_SUFFIX := $(if $(filter tests/cases,$(CASE_DIR)),,_$(GRADE))

landing-check-fail: landing-check
	@$(call expect_failure,landing-check,$(LANDING_COMPARE) --log $(LANDING_DIR)/enable_sweep.log --record $(OWN_CASES)/landings_moved$(LANDING_BAD_SUFFIX).txt,landing-check: FAIL.* write 6 (op [0-9]*) lands in line [0-9]* (k+1). recorded line [0-9]* (k)$$,$(OWN_OUT)/fail/landing.log)
	@$(call expect_failure,landing-check,$(LANDING_COMPARE) --offsets fill --log $(LANDING_DIR)/fill_irq.log --record $(OWN_CASES)/landings_clear_moved$(LANDING_BAD_SUFFIX).txt,landing-check: FAIL.* W1C write 3 (op [0-9]*) lands in line [0-9]* (m+1). recorded line [0-9]* (m)$$,$(OWN_OUT)/fail/landing_clear.log)

# Each check on its bad input
# The scan chain list loses the first flop of chain 5, so the list and the netlist disagree by one.
own-checks-fail: xsim-fail gating-check-fail $(SRAM_MODELS) $(CELL_MODELS) $(CHECK_NETLIST) $(POWER_REPORTS) $(POWER_DIR)/connectivity.txt
	@$(call expect_failure,utilization,env CHECK_DEF=$(OWN_CASES)/high_utilization.def UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
		timeout $(OWN_CHECK_SECONDS) $(call run_own_script,$(OWN_SCRIPTS)/utilization.tcl),utilization: FAIL.* 70.00% is off,$(OWN_OUT)/fail/utilization.log)
	@$(call expect_failure,slvt,env CHECK_NETLIST=$(OWN_CASES)/slvt_heavy.v CHECK_TOP=slvt_heavy SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		timeout $(OWN_CHECK_SECONDS) $(call run_own_script,$(OWN_SCRIPTS)/slvt.tcl),slvt: FAIL.* 40.0% is above,$(OWN_OUT)/fail/slvt.log)
	@$(call expect_failure,clock-gating,env CHECK_NETLIST=$(OWN_CASES)/ungated_flop.v CHECK_TOP=ungated_flop GATED_MIN_PCT=$(GATED_MIN_PCT) \
		timeout $(OWN_CHECK_SECONDS) $(call run_own_script,$(OWN_SCRIPTS)/clock_gating.tcl),clock-gating: FAIL.* 88.9% is below,$(OWN_OUT)/fail/clock_gating.log)
	@$(call expect_failure,power,env $(POWER_BARS) \
		tclsh $(OWN_SCRIPTS)/power_ratios.tcl $(POWER_DIR)/workload.rpt $(POWER_DIR)/partial.rpt $(POWER_DIR)/workload.rpt,power: FAIL.* idle/full 100.0% is above,$(OWN_OUT)/fail/power_idle.log)
	@$(call expect_failure,power,env $(POWER_BARS) \
		tclsh $(OWN_SCRIPTS)/power_ratios.tcl $(POWER_DIR)/workload.rpt $(POWER_DIR)/partial.rpt $(OWN_OUT)/fail/no_such.rpt,power: FAIL.* no report of the idle run,$(OWN_OUT)/fail/power_missing.log)
	@$(call expect_failure,power,env $(POWER_BARS) \
		tclsh $(OWN_SCRIPTS)/power_ratios.tcl $(OWN_CASES)/heavy_full_load.rpt $(POWER_DIR)/partial.rpt $(POWER_DIR)/idle.rpt,power: FAIL.* full load 17.5000 mW is above the bar,$(OWN_OUT)/fail/power_full.log)
	@$(call expect_failure,port-offsets,$(call run_script,port-offsets,$(PORT_OFFSET_INPUTS) PORT_OFFSET_MAX_PS=0.5,$(OWN_SCRIPTS)/port_offsets.tcl,$(OWN_OUT)/fail/port_offsets_run.log),port-offsets: FAIL.* offset .* is over 0.5 ps,$(OWN_OUT)/fail/port_offsets.log)
	@$(call expect_failure,leakage-vt,$(PYTHON) $(OWN_SCRIPTS)/leakage_vt.py $(OWN_CASES)/unknown_vt.cells,leakage-vt: FAIL.* has no Vt flavour,$(OWN_OUT)/fail/leakage_vt.log)
	@mkdir -p $(OWN_OUT)/fail
	@head -n -100 $(POWER_DIR)/partial.cells > $(OWN_OUT)/fail/short.cells
	@$(call expect_failure,power-units,$(PYTHON) $(OWN_SCRIPTS)/power_units.py --connectivity $(POWER_DIR)/connectivity.txt --clocks $(POWER_CLOCKS) \
		--workload $(POWER_DIR)/workload.cells $(POWER_DIR)/workload.rpt --partial $(OWN_OUT)/fail/short.cells $(POWER_DIR)/partial.rpt \
		--idle $(POWER_DIR)/idle.cells $(POWER_DIR)/idle.rpt $(if $(DESIGN_PREFIX),--prefix $(DESIGN_PREFIX)) --out $(OWN_OUT)/fail/units.txt,power-units: FAIL.* lacks 100 cells,$(OWN_OUT)/fail/power_units.log)
	@test -s $(OWN_CHAINS) || { echo "scan-shift: no chain list at $(OWN_CHAINS) to make its bad input from"; exit 1; }
	@mkdir -p $(OWN_OUT)/fail
	@awk -F'\t' -v OFS='\t' '$$1 == 5 && $$2 == 0 { next } $$1 == 5 { $$2 = $$2 - 1 } { print }' $(OWN_CHAINS) > $(OWN_OUT)/fail/short_chain.tsv
	@$(call expect_failure,scan-shift,timeout $(OWN_SIM_SECONDS) $(call simulate_four_state,$(CHECK_NETLIST) $(SRAM_MODELS) $(OWN_TESTS)/scan_tb.sv,$(CELL_MODELS),scan_tb,+chains=$(OWN_OUT)/fail/short_chain.tsv),scan: chain 5.* [1-9][0-9]* wrong,$(OWN_OUT)/fail/scan.log)
	@echo "own-checks-fail: PASS, every check fails on its bad input"

# Distance from the logic cells to the nearest spare of each kind, a figure of the base layout
.PHONY: spare-distance spare-distance-fail gds-layers gds-layers-fail

spare-distance:
	@mkdir -p $(OWN_OUT)
	@timeout $(OWN_CHECK_SECONDS) $(PYTHON) flow/spare_distance.py --def $(OWN_DEF) $(addprefix --lef ,$(GDS_LEFS)) \
		--out $(OWN_OUT)/spare_distance.txt

# The same on a copy of the DEF without its spare cells
spare-distance-fail:
	@mkdir -p $(OWN_OUT)/fail
	@$(PYTHON) $(OWN_CASES)/no_spares.py --def $(OWN_DEF) --out $(OWN_OUT)/fail/no_spares.def
	@$(call expect_failure,spare-distance,$(PYTHON) flow/spare_distance.py --def $(OWN_OUT)/fail/no_spares.def \
		$(addprefix --lef ,$(GDS_LEFS)) --out $(OWN_OUT)/fail/spare_distance.txt,spare-distance: no spare cells,$(OWN_OUT)/fail/spare_distance.log)

# Layers of an ECO's GDS that differ from its base's
GDS_BASE ?= build/flow/channels16/final.gds
OWN_GDS ?= build/flow/$(OWN_RUN)/final.gds
GDS_LAYERS = timeout $(OWN_CHECK_SECONDS) $(PYTHON_EXE) flow/gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

gds-layers:
	@mkdir -p $(OWN_OUT)
	@$(GDS_LAYERS) --base $(GDS_BASE) --eco $(OWN_GDS) --out $(OWN_OUT)/gds_layers.txt

# The comparison on a file that is no GDS
gds-layers-fail:
	@mkdir -p $(OWN_OUT)/fail
	@head -c 4096 $(GDS_BASE) > $(OWN_OUT)/fail/cut.gds
	@$(call expect_failure,gds-layers,$(GDS_LAYERS) --base $(GDS_BASE) --eco $(OWN_OUT)/fail/cut.gds --out $(OWN_OUT)/fail/gds_layers.txt,gds-layers: cannot read,$(OWN_OUT)/fail/gds_layers.log)
