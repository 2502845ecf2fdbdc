# ====================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {
    asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef fakeram7_256x32.lef
} {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set micron  [expr {double([$tech getDbUnitsPerMicron])}]
set records $::env(CHECK_RECORDS)

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    global micron
    expr {$value / $micron}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# A DEF keeps no core outline, so it comes from the floorplan's record,
# centred in the die.
set outline [dict create]
set file [open $records/outline.txt]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
        dict set outline [lindex $line 0] [lrange $line 1 end]
    }
}
close $file

set die [$block getDieArea]
lassign [dict get $outline core_um] core_width core_height
set core_llx [expr {([um [$die xMin]] + [um [$die xMax]] - $core_width) / 2.0}]
set core_lly [expr {([um [$die yMin]] + [um [$die yMax]] - $core_height) / 2.0}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_centre_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}

# --------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------

set core_area  [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set macro_area 0.0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set synthesized [dict get $outline cell_area_um2]
set by_cells    [expr {100.0 * $synthesized / ($core_area - $macro_area)}]
set by_both     [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
set measured    [expr {$::env(UTILIZATION_READING) eq "cells" ? $by_cells : $by_both}]
set readings    [format "%.1f%% by cells over core less macros, %.1f%% by cells and macros" $by_cells $by_both]

# An outline sized by this netlist is held to its target. A netlist
# placed in an outline frozen on another is held to at most the figure
# that the specification expects of it.
if {[info exists ::env(UTILIZATION_LIMIT)] && $::env(UTILIZATION_LIMIT) ne ""} {
    verdict utilization [expr {$measured <= $::env(UTILIZATION_LIMIT) + 1.0}] \
        [format "%s; at most about %s%% by %s in the frozen outline" \
            $readings $::env(UTILIZATION_LIMIT) $::env(UTILIZATION_READING)]
} else {
    verdict utilization [expr {abs($measured - $::env(UTILIZATION)) <= 1.0}] \
        [format "%s; target %s%% by %s" $readings $::env(UTILIZATION) $::env(UTILIZATION_READING)]
}

# Spare room for the final revision in each logic region.
set file [open $records/spare_regions.txt]
set regions [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[overlaps $row_box $region]} {
            lassign $row_box rx0 ry0 rx1 ry1
            set free [expr {$free + (min($rx1, $x1) - max($rx0, $x0)) * (min($ry1, $y1) - max($ry0, $y0))}]
        }
    }
    set used 0.0
    foreach inst $cells {
        lassign [box_of $inst] cx0 cy0 cx1 cy1
        set mx [expr {($cx0 + $cx1) / 2.0}]
        set my [expr {($cy0 + $cy1) / 2.0}]
        if {$mx >= $x0 && $mx < $x1 && $my >= $y0 && $my < $y1} {
            set used [expr {$used + ($cx1 - $cx0) * ($cy1 - $cy0)}]
        }
    }
    set spare [expr {100.0 * (1.0 - $used / $free)}]
    verdict spare_area [expr {$spare >= 10.0}] [format "%.1f%% of the rows free in {%s}" $spare [format "%.1f %.1f %.1f %.1f" {*}$region]]
}

# SLVT share of the standard cells, taps aside.
set slvt  0
set logic 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
        continue
    }
    incr logic
    incr slvt [string match *_ASAP7_75t_SL $name]
}
verdict slvt_share [expr {$slvt <= 0.28 * $logic}] [format "%d of %d cells (%.1f%%) are SLVT, at most 28%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# --------------------------------------------------------------------
# Macros: legal, oriented and kept clear in front of their pins
# --------------------------------------------------------------------

set illegal {}
foreach inst $macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {$x0 < $core_llx - 1e-6 || $y0 < $core_lly - 1e-6 || $x1 > $core_urx + 1e-6 || $y1 > $core_ury + 1e-6} {
        lappend illegal "[$inst getName] outside the core"
    }
    set site [expr {($x0 - $core_llx) / 0.054}]
    if {abs($site - round($site)) > 1e-3} {
        lappend illegal "[$inst getName] off the site grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of $other]]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros_legal [expr {[llength $macros] == 34 && [llength $illegal] == 0}] \
    "[llength $macros] macros; [llength $illegal] faults [lrange $illegal 0 3]"

# Read data (rd_out[0]) face the logic band: towards the die's centre
# line with rows on the edges, away from it with rows on the centre.
set inward [expr {$::env(ARRANGEMENT) ne "centre_rows"}]
set turned {}
set blocked {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set pin [$inst findITerm {rd_out[0]}]
    set pin_box [$pin getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set towards [expr {($pin_y > $centre_y) == ($centre_y < $die_centre_y)}]
    if {$towards != $inward} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }

    # Keep-out strip in front of the pin edge.
    set keepout $::env(PIN_KEEPOUT)
    if {abs($pin_x - $x0) < abs($pin_x - $x1)} {
        set strip [list [expr {$x0 - $keepout}] $y0 $x0 $y1]
    } else {
        set strip [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [box_of $other]]} {
            lappend blocked "[$inst getName] faces [$other getName]"
        }
    }
    # The pocket row at a channel's outer end holds only the last clock
    # buffers of its two macros and their tap.
    foreach cell $cells {
        if {[string match pocket_* [$cell getName]]} {
            continue
        }
        if {[overlaps $strip [box_of $cell]]} {
            lappend blocked "[$cell getName] before [$inst getName]"
        }
    }
}
verdict macro_orientation [expr {[llength $turned] == 0}] "[llength $turned] turned away from the logic [lrange $turned 0 3]"
verdict keep_outs [expr {[llength $blocked] == 0}] "[llength $blocked] objects within $::env(PIN_KEEPOUT) um of pin edges [lrange $blocked 0 3]"

# --------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        fe_*    { set want bottom }
        fi_*    { set want right }
        fr_*    { set want right }
        ce_*    { set want top }
        default { set want left }
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set gaps [dict create \
            bottom [expr {[$box yMin] - [$die yMin]}] \
            top    [expr {[$die yMax] - [$box yMax]}] \
            left   [expr {[$box xMin] - [$die xMin]}] \
            right  [expr {[$die xMax] - [$box xMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        if {$edge ne $want} {
            lappend wrong "$name on $edge"
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 3]"

# --------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------

set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set limit      [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
            lappend high "net [$net getName]"
            break
        }
    }
}
verdict routing_layers [expr {$top_signal <= $limit && [llength $high] == 0}] \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER); [llength $high] signal shapes above M7 [lrange $high 0 3]"

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Loads of a net, seen through buffers and inverters; ports go to the
# variable named by ports.
proc loads_through {net {ports ""}} {
    if {$ports ne ""} {
        upvar $ports reached
    }
    set reached {}
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            lappend reached [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set scan_flops 0
foreach inst $cells {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}

set chains   $::env(SCAN_CHAINS)
set seen     [dict create]
set problems {}
set lengths  {}
for {set index 0} {$index < $chains} {incr index} {
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out    [$block findBTerm "scan_out\[$index\]"]
    set length 0
    set last   ""
    set clocks {}
    while {1} {
        set next {}
        foreach iterm [loads_through $net ports] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {"scan_out\[$index\]" in $ports} {
            break
        }
        if {[llength $next] != 1} {
            lappend problems "chain $index breaks after [expr {$last eq {} ? {its input} : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        if {[dict exists $seen [$last getName]]} {
            lappend problems "chain $index loops at [$last getName]"
            break
        }
        dict set seen [$last getName] $index
        dict set clocks [clock_port $last] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    lappend lengths $length
    set want [expr {$index == $chains - 1 ? "reg_clk" : "core_clk"}]
    if {[dict keys $clocks] ne [list $want]} {
        lappend problems "chain $index mixes clocks [dict keys $clocks]"
    }
    if {$last ne "" && [string first stage1 [$last getName]] >= 0} {
        lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
}
verdict scan_chains [expr {[llength $problems] == 0 && [dict size $seen] == $scan_flops}] \
    "$chains chains of [join $lengths { }] flops, [dict size $seen] of $scan_flops scan flops; [lrange $problems 0 3]"

# scan_en reaches every scan enable through a buffer tree.
set enables [loads_through [[$block findBTerm scan_en] getNet]]
set direct  [llength [[[$block findBTerm scan_en] getNet] getITerms]]
set reached 0
foreach iterm $enables {
    incr reached [expr {[[$iterm getMTerm] getName] eq "SE"}]
}
set wanted 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        incr wanted
    }
}
verdict scan_enable_tree [expr {$reached == $wanted && $direct <= 64}] \
    "$reached of $wanted scan enables reached; the port drives $direct pins"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
