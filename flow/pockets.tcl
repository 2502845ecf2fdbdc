# ====================================================================
# pockets.tcl   Last clock buffer beside each row macro's clock pin
# ====================================================================

# Every ring and detector macro has its clock pin at the outer end of
# its channel, 84 um from the centre band, and that much M7 alone gives
# the pin about 70 ps of slew. Each channel therefore gets one short row
# near that end, holding a tap between the last clock buffers of its two
# macros. The row is one of every 20th, whose VSS and VDD rails lie
# under the M6 straps of their own nets, so that a via stack on each
# rail feeds it (grid.tcl).

set pocket_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_master    [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set buffer_sites  [expr {[$pocket_master getWidth] / [$site getWidth]}]
set tap_sites     [expr {[$tap_master getWidth] / [$site getWidth]}]
set pocket_sites  [expr {2 * $buffer_sites + $tap_sites}]

# Bottom rail of row 2 + 20n lies under a VSS strap and its top rail
# under the VDD strap beside it.
proc pocket_row {pin_y low high} {
    global core_lly row_height
    set best ""
    for {set row 2} {$core_lly + ($row + 1) * $row_height <= $high + 1e-6} {incr row 20} {
        set y [expr {$core_lly + $row * $row_height}]
        if {$y < $low - 1e-6} {
            continue
        }
        if {$best eq "" || abs($y - $pin_y) < abs($best - $pin_y)} {
            set best $y
        }
    }
    return $best
}

proc to_dbu {value} {
    global micron
    expr {int(round($value * $micron))}
}

# Clock pin of each row macro, by its x
set clock_pins {}
foreach inst $placed_macros {
    set box [[$inst findITerm clk] getBBox]
    lappend clock_pins [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] $inst]
}

set pocket_count 0
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set sides {}
    foreach entry $clock_pins {
        lassign $entry pin_x pin_y inst
        if {$pin_y >= $y0 && $pin_y <= $y1 && (abs($pin_x - $x0) < 0.1 || abs($pin_x - $x1) < 0.1)} {
            lappend sides [list $pin_x $pin_y $inst]
        }
    }
    if {[llength $sides] != 2} {
        continue
    }
    set pin_y  [lindex $sides 0 1]
    set row_y  [pocket_row $pin_y $y0 $y1]
    set centre [expr {($x0 + $x1) / 2.0}]
    set row_x  [expr {$core_llx + $site_width * round(($centre - $pocket_sites * $site_width / 2.0 - $core_llx) / $site_width)}]

    # --------------------------------------------------------------------
    # Row and tap
    # --------------------------------------------------------------------

    odb::dbRow_create $block POCKET_$pocket_count $site [to_dbu $row_x] [to_dbu $row_y] R0 HORIZONTAL \
        $pocket_sites [$site getWidth]
    set tap [odb::dbInst_create $block $tap_master pocket_tap_$pocket_count]
    $tap setLocation [to_dbu [expr {$row_x + $buffer_sites * $site_width}]] [to_dbu $row_y]
    $tap setOrient R0
    $tap setPlacementStatus FIRM

    # --------------------------------------------------------------------
    # Buffers, wired in after the tree is built
    # --------------------------------------------------------------------

    # Were they wired now, the tree builder would take each buffer's
    # output as a clock of its own and drive it from the centre band.
    foreach offset [list 0 [expr {$buffer_sites + $tap_sites}]] side {0 1} {
        set buffer [odb::dbInst_create $block $pocket_master pocket_clock_${pocket_count}_$side]
        $buffer setLocation [to_dbu [expr {$row_x + $offset * $site_width}]] [to_dbu $row_y]
        $buffer setOrient R0
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
    }
    incr pocket_count
}
puts "pockets: $pocket_count rows of $pocket_sites sites with the last clock buffers of [expr {2 * $pocket_count}] macros"
