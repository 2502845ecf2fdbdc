# ====================================================================
# report_timing.tcl   Slack of one stage's database in one mode
# ====================================================================

source flow/libraries.tcl

read_db $::env(STAGE_IN)
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/rxw_$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report [format "mode          %s" $::env(TIMING_MODE)]
puts $report [format "clocks        %s" $::env(STAGE_CLOCKS)]
puts $report [format "setup_wns_ps  %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps  %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps   %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps   %.1f" [total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 > [file rootname $::env(TIMING_REPORT)]_paths.rpt
