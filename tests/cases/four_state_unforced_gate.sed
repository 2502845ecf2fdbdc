# ====================================================================
# four_state_unforced_gate.sed   Window clock gate left closed in reset
# ====================================================================

# The four-state check must fail on this: reset no longer opens the
# clock gate of each window stream, the fault of design-review item R4.
s/(running | prefetch_start | ~rst_n)/(running | prefetch_start)/
