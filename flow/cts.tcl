# ====================================================================
# cts.tcl   Clock trees, then timing repair against the built trees
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------

# Port registers must sit within 30 ps of the mean arrival, so the tree
# may not trade skew for slack beyond that.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW)

# --------------------------------------------------------------------
# Repair against the propagated clocks
# --------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew                                                       > $out/skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps  %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps   %.1f" [worst_slack -min]]
close $summary

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
