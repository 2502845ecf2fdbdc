# ====================================================================
# sim.mk   Simulator command lines of the project's own checks
# ====================================================================

SIM_THREADS ?= 4

# --------------------------------------------------------------------
# RTL, four-state from an all-X start
# --------------------------------------------------------------------

# $(call simulate_rtl,TOP,FILES,LOG)
simulate_rtl = poppy sim --top $(1) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
                   $(2) > $(3) 2>&1

# --------------------------------------------------------------------
# Netlist, zero delay with cell models from Liberty
# --------------------------------------------------------------------

# $(call simulate_gates,TOP,INCLUDE_DIR,FILES,LOG)
simulate_gates = poppy sim --top $(1) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
                     -nospecify +incdir+$(2) $(3) > $(4) 2>&1

# --------------------------------------------------------------------
# Testbench, four-state
# --------------------------------------------------------------------

# $(call simulate_bench,TOP,FILE_LIST,PLUSARGS,LOG)
simulate_bench = poppy sim -f $(2) --top $(1) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) \
                     $(3) > $(4) 2>&1

# Last line of a bench log, without the simulator's own closing notes
# $(call bench_last_line,LOG)
bench_last_line = grep -v '^poppy:' $(1) | tail -n 1
