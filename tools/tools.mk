# ====================================================================
# tools.mk   Commands of the synthesis, layout and proof tools
# ====================================================================

SYNTHESIS   = gatesyn tools/synth.tcl
ECO_MAP     = gatesyn tools/eco_map.tcl
REFERENCE   = gatesyn ref
LAYOUT      = taskset -c $(FLOW_CPUS) laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = eqcheck
TOOL_HOOKS  = tools/hooks

# The layout tool's tree builder takes the skew limit as an option of
# its own.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# --------------------------------------------------------------------
# Tools on this machine
# --------------------------------------------------------------------

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck openroad yosys sby klayout signoff python3 taskset; do \
	    command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; \
	done
	@echo "tools-present: all found"
