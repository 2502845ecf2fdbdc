# ====================================================================
# test_ports.sdc   Scan chains and test controls (west)
# ====================================================================

# Chain 15 holds the reg_clk flops; the other chains are on core_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in  [get_ports {scan_in[15]}]
set reg_scan_out [get_ports {scan_out[15]}]

set core_scan_budget [expr {0.3 * $core_period}]
set reg_scan_budget  [expr {0.3 * $reg_period}]

set_input_delay {*}$core_reference -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_reference -min 0                 $core_scan_in
set_input_delay {*}$reg_reference  -max $reg_scan_budget  $reg_scan_in
set_input_delay {*}$reg_reference  -min 0                 $reg_scan_in

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $core_scan_budget $test_controls
set_input_delay {*}$core_reference -min 0                 $test_controls

set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0                 $core_scan_out
set_output_delay {*}$reg_reference  -max $reg_scan_budget  $reg_scan_out
set_output_delay {*}$reg_reference  -min 0                 $reg_scan_out

if {$mode eq "func"} {
    # The chain ends carry data only while shifting, which the shift mode times.
    set_false_path -to [get_ports scan_out*]
}
