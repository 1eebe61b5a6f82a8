# Tool command lines of the own sign-off checks

SIMULATOR := poppy
LAYOUT_TOOL ?= laypnr

# Simulate in four states from an unknown start, cells without their timing, on OWN_THREADS threads
# Cell model files are libraries, so only the cells in use are built. Every run takes the bench's defines.
# $(call simulate_four_state,FILES,CELL_MODELS,TOP,PLUSARGS)
simulate_four_state = $(SIMULATOR) sim $(1) $(addprefix -v ,$(2)) --top $(3) --timescale 1ns/1ps -nospecify \
	$(addprefix +define+,$(OWN_BENCH_DEFINES)) --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) $(4)

# Run a script of the own checks in the layout tool
# $(call run_own_script,SCRIPT)
run_own_script = $(LAYOUT_TOOL) -threads $(OWN_THREADS) -exit $(1)

# Simulate as above with every instance of MODULE started from random two-state values drawn from SEED
# $(call simulate_random_start,FILES,CELL_MODELS,TOP,PLUSARGS,MODULE,SEED)
simulate_random_start = $(call simulate_four_state,$(1),$(2),$(3),$(4)) --two-state=random:$(6) --two-state-module $(5)
