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

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v

# Extraction annotates nothing by itself: the SPEF is written and read
# back for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rxw.spef
read_spef -corner slow $out/rxw.spef
read_spef -corner fast $out/rxw.spef

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    incr hold_buffers [string match hold* [$inst getName]]
}

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps  %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps   %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps   %.1f" [total_negative_slack -min]]
puts $summary [format "hold_buffers  %d" $hold_buffers]
close $summary
