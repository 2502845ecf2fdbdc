# ====================================================================
# tools.mk   Commands of the synthesis, layout and proof tools
# ====================================================================

SYNTHESIS   = gatesyn tools/synth.tcl
REFERENCE   = gatesyn ref
LAYOUT      = taskset -c $(FLOW_CPUS) laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = eqcheck
TOOL_HOOKS  = tools/hooks
