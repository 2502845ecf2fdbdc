# ====================================================================
# settings.mk   Flow settings of the final revision
# ====================================================================

# --------------------------------------------------------------------
# Hold round
# --------------------------------------------------------------------

# Extra hold uncertainty at the SRAM clock pins, ps, for the gap between
# the flow's extraction and sign-off's on the SRAM inputs
export SRAM_HOLD_EXTRA ?= 5
