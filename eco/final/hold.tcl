# ====================================================================
# hold.tcl   Hold to margin on the rerouted final layout
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The return registers' fences served the placement alone. They leave
# the database, because check_placement of the OpenROAD build that
# sign-off runs stops on a region with a vector range error.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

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

proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [string match hold* [$inst getName]]
    }
    return $count
}

annotate $out/before.spef
file delete $out/before.spef
set before [figures]
set buffers_before [hold_buffers]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_before.rpt

# --------------------------------------------------------------------
# Drivers of slow clock-tree pins
# --------------------------------------------------------------------

# The repair's rerouting can lengthen a clock net, as it left one ring
# clock gate of the final revision at 63.5 ps. As in the repair stage,
# each driver whose tree loads see more than 55 ps takes the next larger
# buffer, and this round's rerouting wires it.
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
        puts [format "hold: %s from %s for %.1f ps at its tree loads" [$driver getName] $master $worst]
        incr resized
    }
}
puts "hold: $resized clock drivers resized"

# --------------------------------------------------------------------
# Clock gates at the far end of a leaf net
# --------------------------------------------------------------------

# A larger driver does not help a clock gate at the far end of a long
# leaf net, where the wire sets the slew: one ring gate of the final
# revision kept 61.4 ps with the largest buffer. A buffer midway then
# drives such a gate alone.
set split 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin  [get_pins $name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 58.0} {
            continue
        }
        set from [$driver getBBox]
        set to   [[$iterm getInst] getBBox]
        set x    [expr {([$from xMin] + [$to xMin]) / 2000.0}]
        set y    [expr {([$from yMin] + [$to yMin]) / 2000.0}]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
            -buffer_name clock_split -net_name clock_split
        puts [format "hold: %s at %.1f ps driven by a buffer at %.1f %.1f um" $name $slew $x $y]
        incr split
    }
}
puts "hold: $split clock gates split off"

# --------------------------------------------------------------------
# SRAM inputs
# --------------------------------------------------------------------

# Sign-off reads the hold of the SRAM inputs 3.8 to 8.1 ps below this
# extraction, most of it in the delay of the pocket buffers that drive
# the long wires to the SRAM clock pins. The SRAM clock pins therefore
# carry more hold uncertainty here; the sign-off constraints stay as
# they are.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold [expr {8.0 + $::env(SRAM_HOLD_EXTRA)}] $sram_clocks

# --------------------------------------------------------------------
# Data inputs of the core clock
# --------------------------------------------------------------------

# Port budgets count from a register near the mean clock arrival, and
# sign-off picks another one than the flow does. It read the hold of
# the FFT return inputs about 4 ps below the flow, so the front-end and
# FFT return inputs arrive that much sooner here.
set_input_delay {*}$core_reference -min [expr {-$::env(PORT_HOLD_EXTRA)}] [get_ports {fe_* fr_*}]

# --------------------------------------------------------------------
# Repair to margin
# --------------------------------------------------------------------

# The first repair's buffers and their new wires leave endpoints below
# the margin, though none below zero; this round restores it on the
# rerouted wires.
remove_fillers
global_route -start_incremental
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
# Figures
# --------------------------------------------------------------------

annotate $out/after.spef
file delete $out/after.spef
set after [figures]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt

set summary [open $out/summary.txt w]
puts $summary [format "%-14s %10s %10s" "" before after]
foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} first $before last $after {
    puts $summary [format "%-14s %10.1f %10.1f" $name $first $last]
}
puts $summary [format "%-14s %10d %10d" hold_buffers $buffers_before [hold_buffers]]
close $summary

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
