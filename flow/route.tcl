# ====================================================================
# route.tcl   Global and detailed routing
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc
defer_port_and_macro_hold

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Global route and repair on its wires
# --------------------------------------------------------------------

global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $out/drc.rpt

source flow/fill.tcl
check_placement -verbose

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
