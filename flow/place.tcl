# ====================================================================
# place.tcl   Global placement, scan stitching and repair
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Global placement, then chains by location
# --------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# --------------------------------------------------------------------
# Spare cells and the metal revision ties
# --------------------------------------------------------------------

source flow/spares.tcl

# The ID register's metal revision bits each keep their own tie, which
# a metal-only change moves onto a spare high tie.
set_dont_touch [get_cells -hierarchical *u_metal_revision.u_bit*]

# --------------------------------------------------------------------
# Repair with placement wires
# --------------------------------------------------------------------

# Every switching port gets a buffer of its own, as sign-off asks, and
# keeps it: later repairs would otherwise take out those that cost
# setup and leave the port to drive logic directly. A port that already
# met a lone buffer in the netlist keeps that one.
buffer_ports
set port_buffers {}
set unbuffered   {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
        lappend port_buffers [[lindex $cells 0] getName]
    } else {
        lappend unbuffered [$bterm getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept, ports without one: $unbuffered"

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold.rpt
report_worst_slack -max > $out/summary.rpt
report_tns >> $out/summary.rpt
report_design_area >> $out/summary.rpt

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
