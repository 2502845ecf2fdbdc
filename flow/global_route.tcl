# ====================================================================
# global_route.tcl   Placed design judged at global route
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold.rpt

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" $wns]
puts $summary [format "setup_tns_ps  %.1f" $tns]
puts $summary [format "hold_wns_ps   %.1f" $whs]
close $summary

write_db  $out/rxw.odb
write_def $out/rxw.def
