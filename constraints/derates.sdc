# ====================================================================
# derates.sdc   On-chip variation
# ====================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM Liberty is typical only, so the macros carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
