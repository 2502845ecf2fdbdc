# ====================================================================
# finish.tcl   Final checks and the routed database for sign-off
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

check_placement -verbose
drt::check_drc -output_file $out/drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
