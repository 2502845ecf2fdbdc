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
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    {*}$::env(CTS_ARGS)

# --------------------------------------------------------------------
# Buffer of each clock port beside its pin
# --------------------------------------------------------------------

# The tree builder places a root buffer midway to its first branches,
# up to 72 um from the pin, so that the chip's port driver (a BUFx4 by
# the specification's port settings) drives that wire alone: 60.5 ps of
# slew at the root at the slow corner. A root farther than 10 um from
# its pin gets a buffer beside the pin, which drives the wire to it.
# Every sink of the clock is delayed alike.
set block      [ord::get_db_block]
set unit       [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1} {
        continue
    }
    set root_pin [lindex [$net getITerms] 0]
    set pin_box  [$bterm getBBox]
    set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[$root_pin getInst] getLocation] root_x root_y
    set reach    [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
    if {$reach <= 10 * $unit} {
        continue
    }

    set name   [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port_$name]
    set inner  [odb::dbNet_create $block clknet_port_$name]
    $inner setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $inner setNonDefaultRule [$net getNonDefaultRule]
    }
    $root_pin disconnect
    $root_pin connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner

    # Pins stand on the block's edges: the buffer goes 4 um inside.
    set die  [$block getDieArea]
    set step [expr {4 * $unit}]
    set x [expr {min(max($pin_x, [$die xMin] + $step), [$die xMax] - $step - [$port_buffer_master getWidth])}]
    set y [expr {min(max($pin_y - [$port_buffer_master getHeight] / 2, [$die yMin] + $step), [$die yMax] - $step - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: clkbuf_port_%s drives %s, %.1f um from the pin" $name [[$root_pin getInst] getName] [expr {double($reach) / $unit}]]
    incr port_buffers
}
global_connect
puts "cts: $port_buffers clock ports buffered beside their pins"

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
