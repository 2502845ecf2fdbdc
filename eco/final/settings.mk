# ====================================================================
# settings.mk   Flow settings of the final revision
# ====================================================================

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The specification expects the final netlist at about 58% of the core
# less the macros in the frozen outline.
FINAL_UTILIZATION ?= 58

# --------------------------------------------------------------------
# Hold round
# --------------------------------------------------------------------

# Extra hold uncertainty at the SRAM clock pins, ps, for the gap between
# the flow's and sign-off's delay of the pocket buffers, 3.8 to 8.1 ps
export SRAM_HOLD_EXTRA ?= 10

# Earliest arrival of the core clock's data inputs taken this much
# sooner, ps, for the gap between the flow's and sign-off's reference
# register of the port budgets
export PORT_HOLD_EXTRA ?= 5
