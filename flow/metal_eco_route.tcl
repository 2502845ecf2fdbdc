# ====================================================================
# metal_eco_route.tcl   Detailed routing and checks of a metal-only ECO
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# --------------------------------------------------------------------
# Detailed routing of the touched nets
# --------------------------------------------------------------------

# The edit stage left the touched nets with global routes and no wires;
# the router wires them and keeps the rest where it can.
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $out/drc.rpt

# No cell has moved, so the fill must find no free site.
proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
    }
    return $count
}
set fill_before [fill_count]
source flow/fill.tcl
set fill_after [fill_count]

check_placement -verbose
drt::check_drc -output_file $out/drc_check.rpt

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v

# --------------------------------------------------------------------
# Timing after the change
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rxw.spef
read_spef -corner slow $out/rxw.spef
read_spef -corner fast $out/rxw.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt

set handle [open $::env(ECO_BEFORE)]
set before [read $handle]
close $handle
set after [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

set handle [open $out/summary.txt w]
puts $handle [format "%-16s %10s %10s" "" before after]
foreach label {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} first $before second $after {
    puts $handle [format "%-16s %10.1f %10.1f" $label $first $second]
}
puts $handle [format "fill_cells       %d %d" $fill_before $fill_after]
close $handle

# A change that leaves a miss is not delivered; the layout stays for
# its reports.
if {[lindex $after 0] < 0 || [lindex $after 2] < 0} {
    puts "ECO STOP: the changed layout misses timing, setup [lindex $after 0] ps, hold [lindex $after 2] ps"
    exit 1
}
if {$fill_after != $fill_before} {
    puts "ECO STOP: the fill changed from $fill_before to $fill_after cells, so a cell has moved"
    exit 1
}
