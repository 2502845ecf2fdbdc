# ====================================================================
# cts.tcl   Clock trees, scan order and setup repair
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

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$::env(CTS_ARGS)

source flow/scan_order.tcl

# --------------------------------------------------------------------
# Last buffer of each row macro's clock
# --------------------------------------------------------------------

# Each pocket buffer of the floorplan now takes over the macro clock pin
# nearest to it, after the tree's last buffer in the centre band.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst findITerm clk]
    }
}
set wired 0
foreach buffer [$block getInsts] {
    if {![string match pocket_clock_* [$buffer getName]]} {
        continue
    }
    set box     [$buffer getBBox]
    set centre  [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    foreach pin $macro_pins {
        set pin_box  [$pin getBBox]
        set distance [expr {abs([$pin_box xMin] - $centre) + abs([$pin_box yMin] - [$box yMin])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $pin
            set best    $distance
        }
    }
    if {[[$nearest getNet] getName] eq [$buffer getName] || [string match pocket_clock_* [[$nearest getNet] getName]]} {
        error "cts: [$buffer getName] finds a macro clock pin that another pocket buffer drives"
    }
    set source [$nearest getNet]
    set net    [odb::dbNet_create $block [string map {pocket_clock pocket_clock_pin} [$buffer getName]]]
    $nearest disconnect
    $nearest connect $net
    $buffer setDoNotTouch 0
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $net setSigType CLOCK
    $net setDoNotTouch 1
    incr wired
}
puts "cts: $wired macro clock pins behind their pocket buffers"

# --------------------------------------------------------------------
# Setup repair against the propagated clocks
# --------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc
defer_port_and_macro_hold

# Hold is left to the routed design. Placement wires overstate clock
# latency by 7 to 12% at registers and by up to 28% at the macros,
# whose clocks run 85 um up their channels, so hold repair here pads
# paths that are met once routed.
estimate_parasitics -placement
repair_design
repair_timing -setup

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
