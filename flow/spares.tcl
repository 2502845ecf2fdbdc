# ====================================================================
# spares.tcl   Spare cell clusters over the standard-cell area
# ====================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set pitch  [expr {int($::env(SPARE_PITCH) * $micron)}]

# --------------------------------------------------------------------
# Cluster contents
# --------------------------------------------------------------------

# The cluster's cells are listed in flow/spare_cluster.txt, which the
# metal-only ECO maps its logic onto. Two low ties per cluster hold the
# inputs, so that no tie net carries more than 21 pins.
set cluster_cells {}
set handle [open flow/spare_cluster.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2 && ![string match #* $line]} {
        lappend cluster_cells {*}$line
    }
}
close $handle
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# --------------------------------------------------------------------
# Sites: a lattice over the core, moved off the macros
# --------------------------------------------------------------------

# Each lattice cell takes its cluster at the emptiest free spot near its
# centre, so that legalization displaces as little placed logic as
# possible. A spot is free when no macro lies within 2 um. Cells whose
# centre third is covered by macros search the whole cell, so that the
# channels between macros get spares too; a cell with no free spot has
# none.
set keepout [expr {int(1.5 * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                                  [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
}

proc spare_spot_free {x y} {
    global macro_boxes core
    set half [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
            return 0
        }
    }
    return 1
}

# Placed cell area in bins of 1 um
set step [expr {$micron}]
set cell_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    set bin [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
    dict incr cell_area $bin [expr {[$master getWidth] * [$master getHeight] / $step}]
}

proc spare_spot_fill {x y} {
    global cell_area core step
    set column [expr {($x - [$core xMin]) / $step}]
    set line   [expr {($y - [$core yMin]) / $step}]
    set area   0
    for {set dy -2} {$dy < 2} {incr dy} {
        for {set dx -2} {$dx < 2} {incr dx} {
            set bin [list [expr {$column + $dx}] [expr {$line + $dy}]]
            if {[dict exists $cell_area $bin]} {
                incr area [dict get $cell_area $bin]
            }
        }
    }
    return $area
}

# The lattice is centred in the core, which keeps its outer points off
# the port registers and buffers along the edges.
proc lattice_start {low high pitch} {
    set count [expr {($high - $low) / $pitch}]
    return [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
}

set sites {}
for {set y [lattice_start [$core yMin] [$core yMax] $pitch]} {$y < [$core yMax] - $pitch / 4} {incr y $pitch} {
    for {set x [lattice_start [$core xMin] [$core xMax] $pitch]} {$x < [$core xMax] - $pitch / 4} {incr x $pitch} {
        foreach span [list [expr {$pitch / 6}] [expr {$pitch / 2}]] {
            set best ""
            for {set dy [expr {-$span}]} {$dy <= $span} {incr dy $step} {
                for {set dx [expr {-$span}]} {$dx <= $span} {incr dx $step} {
                    set spot_x [expr {$x + $dx}]
                    set spot_y [expr {$y + $dy}]
                    if {![spare_spot_free $spot_x $spot_y]} {
                        continue
                    }
                    set score [list [spare_spot_fill $spot_x $spot_y] [expr {abs($dx) + abs($dy)}]]
                    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
                        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
                        set best       [list $spot_x $spot_y]
                        set best_score $score
                    }
                }
            }
            if {$best ne ""} {
                lappend sites $best
                break
            }
        }
    }
}

# --------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------

# Every input is tied low and the outputs are left open. A spare that
# lands in a fence joins the fence's group so that legalization keeps
# it there.
proc spare_region_group {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                foreach group [[ord::get_db_block] getGroups] {
                    if {[$group getRegion] eq $region} {
                        return $group
                    }
                }
            }
        }
    }
    return ""
}

set row_height [expr {int(0.27 * $micron)}]
set spares     {}
set tie_nets   {}
set cluster    0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%03d" $cluster]
    set group  [spare_region_group $x $y]

    set members {}
    set ties    {}
    foreach side {a b} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_input_tie_$side]
        set net [odb::dbNet_create $block ${prefix}_tie_$side]
        $net setSigType SIGNAL
        [$tie findITerm L] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ties $net
        lappend tie_nets $net
        lappend members $tie
    }

    set offset 0
    set pins   0
    foreach {name master_name} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            $iterm connect [lindex $ties [expr {$pins / 21}]]
            incr pins
        }
        $inst setLocation [expr {$x + ($offset % 4) * int(1.2 * $micron)}] [expr {$y + ($offset / 4) * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset
        lappend members $inst
    }

    if {$group ne ""} {
        foreach inst $members {
            $group addInst $inst
        }
    }
    lappend spares {*}$members
    incr cluster
}

# Repair and sizing leave the spares and their ties alone. The tree
# builder stops on a flop under dont_touch, so the flops stay free;
# their clock pins are tied, which keeps them out of the tree.
set kept {}
foreach inst $spares {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

# The new cells' supply pins join the grid's nets.
global_connect

puts [format "spares: %d clusters of %d cells at a %.1f um pitch, %d cells" \
    $cluster [expr {[llength $cluster_cells] / 2 + 2}] [expr {$pitch / double($micron)}] [llength $spares]]
