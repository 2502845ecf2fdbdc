# ====================================================================
# eco.tcl   Hold and setup repair on extracted wires
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extraction annotates nothing by itself: its SPEF is read back for
# both corners.
proc annotate {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc figures {} {
    list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]
}

# --------------------------------------------------------------------
# Routed design as it stands
# --------------------------------------------------------------------

annotate $out/before.spef
set before [figures]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_before.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_before.rpt
file delete $out/before.spef

# --------------------------------------------------------------------
# Drivers of slow clock-tree pins
# --------------------------------------------------------------------

# A gated clock's root buffer drives up to 20 leaf buffers, whose inputs
# then see up to 62 ps of slew at the slow corner. Each driver whose
# tree loads see more than 55 ps takes the next larger buffer, which
# moves every sink of its net alike.
set larger_buffer {
    BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set resized 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst  0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![regexp {^(BUF|ICG|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $worst <= 55.0} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $larger_buffer $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
        puts [format "eco: %s from %s for %.1f ps at its tree loads" [$driver getName] $master $worst]
        incr resized
    }
}
puts "eco: $resized clock drivers resized"

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

set buffers_before 0
foreach inst [[ord::get_db_block] getInsts] {
    incr buffers_before [string match hold* [$inst getName]]
}

remove_fillers
global_route -start_incremental

# The scan enable tree carries a slew that sign-off's electrical check
# reads in both modes, but the functional mode's case analysis stops it
# here. The test inputs are therefore freed for design repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $out/drc.rpt

source flow/fill.tcl
check_placement -verbose

# --------------------------------------------------------------------
# Second round, where rerouting left a miss
# --------------------------------------------------------------------

# The hold buffers' new wires can leave an endpoint a fraction of a
# picosecond short. One more round repairs it on the rerouted wires.
annotate $out/round.spef
file delete $out/round.spef
if {[worst_slack -min] < 0 || [worst_slack -max] < 0} {
    puts "eco: second round from setup [worst_slack -max], hold [worst_slack -min]"
    remove_fillers
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $out/drc.rpt
    source flow/fill.tcl
    check_placement -verbose
}

# --------------------------------------------------------------------
# Figures after the repair
# --------------------------------------------------------------------

set buffers_after 0
foreach inst [[ord::get_db_block] getInsts] {
    incr buffers_after [string match hold* [$inst getName]]
}

annotate $out/after.spef
set after [figures]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
file delete $out/after.spef

set summary [open $out/summary.txt w]
puts $summary [format "%-14s %10s %10s" "" before after]
foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} first $before last $after {
    puts $summary [format "%-14s %10.1f %10.1f" $name $first $last]
}
puts $summary [format "%-14s %10d %10d" hold_buffers $buffers_before $buffers_after]
close $summary

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
