# ====================================================================
# macros.tcl   Ring, detector and weight macro placement
# ====================================================================

# Macros are found by their master and sorted by their path in the
# netlist: each lane has 15 ring macros (three stream groups of five),
# one detector macro and one weight macro.

set ring_path     $::env(RING_PATH)
set detector_path $::env(DETECTOR_PATH)
set weight_path   $::env(WEIGHT_PATH)

set rings     [dict create 0 {} 1 {}]
set detectors [dict create]
set weights   [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $ring_path $name -> lane index]} {
        dict lappend rings $lane [list $index $inst]
    } elseif {[regexp $detector_path $name -> lane]} {
        dict set detectors $lane $inst
    } elseif {[regexp $weight_path $name -> lane]} {
        dict set weights $lane $inst
    } else {
        error "macro $name matches no ring, detector or weight path"
    }
}
foreach lane {0 1} {
    dict set rings $lane [lmap entry [lsort -integer -index 0 [dict get $rings $lane]] {lindex $entry 1}]
    if {[llength [dict get $rings $lane]] != 15 || ![dict exists $detectors $lane] || ![dict exists $weights $lane]} {
        error "lane $lane: expected 15 ring macros, a detector and a weight macro"
    }
}

# --------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------

set core       [$block getCoreArea]
set core_llx   [expr {[$core xMin] / double($micron)}]
set core_lly   [expr {[$core yMin] / double($micron)}]
set core_urx   [expr {[$core xMax] / double($micron)}]
set core_ury   [expr {[$core yMax] / double($micron)}]

set ram        [lindex [dict get $rings 0] 0]
set ram_width  [expr {[[$ram getMaster] getWidth]  / double($micron)}]
set ram_height [expr {[[$ram getMaster] getHeight] / double($micron)}]
set wgt        [dict get $weights 0]
set wgt_width  [expr {[[$wgt getMaster] getWidth]  / double($micron)}]
set wgt_height [expr {[[$wgt getMaster] getHeight] / double($micron)}]

# Macro pins are all on the left edge, and read data fill the lower 37 um.
# Mirrored pairs face their pin edges across one channel, and each row
# turns its read data towards the centre of the block. pins_left and
# pins_right give the orientation for each lane.
set pins_left  {0 MX   1 R0}
set pins_right {0 R180 1 MY}

set channels {}
set placed_macros {}

# M4 tracks, on which the macros' pins must lie.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {$m4_origin / double($micron)}]
set m4_step   [expr {$m4_step / double($micron)}]

# Macros stand on the placement sites: x rounds up to the next site, and
# y moves away from the edge that the macro hangs from (bottom or top)
# until its M4 pins lie on the M4 tracks, or the router finds no access
# to them. Returns the x used.
proc put_macro {inst x y orient {hang bottom}} {
    global placed_macros micron site_width m4_origin m4_step
    set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
    set y [expr {0.001 * round($y / 0.001)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    set pin    [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $micron}]
    set offset [expr {fmod($pin_y - $m4_origin + 1000 * $m4_step, $m4_step)}]
    if {$offset > 1e-4 && $offset < $m4_step - 1e-4} {
        set y [expr {$hang eq "bottom" ? $y + $m4_step - $offset : $y - $offset}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    }
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    return $x
}

# A row of macros as mirrored pairs with one channel each: the first of
# a pair turns its pins right, the second left. A shorter macro keeps to
# the row's inner edge. Returns the x at the row's end.
proc put_pairs {macros lane x y channel} {
    global pins_left pins_right ram_height channels row_hang micron
    set hang [dict get $row_hang $lane]
    set side right
    foreach inst $macros {
        set width  [expr {[[$inst getMaster] getWidth]  / double($micron)}]
        set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
        set inst_y [expr {$hang eq "bottom" ? $y : $y + $ram_height - $height}]
        if {$side eq "right"} {
            set x [put_macro $inst $x $inst_y [dict get $pins_right $lane] $hang]
            set x [expr {$x + $width}]
            lappend channels [list $x [expr {$x + $channel}] $y [expr {$y + $ram_height}]]
            set x [expr {$x + $channel}]
            set side left
        } else {
            # Backs of a pair's neighbours stand 0.1 um apart at least,
            # since their M4 obstructions may neither touch unevenly nor
            # come closer than the spacing rule.
            set x [put_macro $inst $x $inst_y [dict get $pins_left $lane] $hang]
            set x [expr {$x + $width + 0.1}]
            set side right
        }
    }
    return $x
}

# Each macro can cost up to one site of rounding and the 0.1 um between
# backs, beside its own width.
set macro_slack [expr {0.1 + $site_width}]

set row_y    [dict create 0 $core_lly 1 [expr {$row_height * floor(($core_ury - $ram_height) / $row_height + 1e-6)}]]
set row_hang [dict create 0 bottom 1 top]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

switch $::env(ARRANGEMENT) {
    east_column {
        # Ring rows along the south and north edges in stream groups of
        # five; each lane's detector closes its row, and the east column
        # holds the detector and weight macros and the FFT port logic.
        set east_width   $::env(EAST_COLUMN_WIDTH)
        set channel      [expr {($core_width - $east_width - 15 * ($ram_width + $macro_slack)) / 9.0}]
        set east_x       [expr {$core_urx - $east_width}]
        foreach lane {0 1} {
            set x [expr {$core_llx}]
            set ring_list [dict get $rings $lane]
            foreach group {0 1 2} {
                set members [lrange $ring_list [expr {5 * $group}] [expr {5 * $group + 4}]]
                set x [put_pairs [lrange $members 0 3] $lane $x [dict get $row_y $lane] $channel]
                set x [put_pairs [list [lindex $members 4]] $lane $x [dict get $row_y $lane] $channel]
            }
            put_macro [dict get $detectors $lane] $east_x [dict get $row_y $lane] [dict get $pins_left $lane] [dict get $row_hang $lane]
            set weight_x [expr {$east_x + $ram_width + $channel}]
            set weight_y [expr {$lane == 0 ? $core_lly : $core_ury - $wgt_height}]
            set row_bottom [dict get $row_y $lane]
            lappend channels [list [expr {$east_x + $ram_width}] $weight_x $row_bottom [expr {$row_bottom + $ram_height}]]
            put_macro [dict get $weights $lane] $weight_x $weight_y [dict get $pins_left $lane] [expr {$lane == 0 ? "bottom" : "top"}]
        }
        set band_lly  [expr {$core_lly + $ram_height + 2 * $row_height}]
        set band_ury  [expr {[dict get $row_y 1] - 2 * $row_height}]
        set west_span [list $band_lly $band_ury]
        set spare_regions [list \
            [list $core_llx $band_lly $east_x $band_ury] \
            [list $east_x $core_lly $core_urx $core_ury]]
    }
    edge_rows {
        # Both lanes' sixteen 256x128 macros in one row each along the
        # outer edge, as eight mirrored pairs; the weight macros stand at
        # the east end of the centre band.
        set channel [expr {($core_width - 16 * ($ram_width + $macro_slack)) / 8.0}]
        foreach lane {0 1} {
            set row [concat [dict get $rings $lane] [list [dict get $detectors $lane]]]
            put_pairs $row $lane $core_llx [dict get $row_y $lane] $channel
        }
        # The weight macros keep two rows from the macro rows, as the
        # rows themselves do, clear of the M4 spacing rule.
        set band_lly [expr {$core_lly + $ram_height + 2 * $row_height}]
        set band_ury [expr {[dict get $row_y 1] - 2 * $row_height}]
        put_macro [dict get $weights 0] [expr {$core_urx - $wgt_width - $site_width}] $band_lly MX
        put_macro [dict get $weights 1] [expr {$core_urx - 2 * $wgt_width - 2.0 - $site_width}] [expr {$band_ury - $wgt_height}] R0 top
        set east_x [expr {$core_urx - 2 * $wgt_width - 2.0 - $site_width}]
        set west_span [list $band_lly $band_ury]
        set spare_regions [list [list $core_llx $band_lly $core_urx $band_ury]]
    }
    centre_rows {
        # The rows stand back to back on the centre line with their read
        # data facing outwards, and each lane's logic runs along its own
        # edge. The weight macros close the rows, since the logic bands
        # are lower than they are tall.
        set pins_left  {0 R0   1 MX}
        set pins_right {0 MY   1 R180}
        set channel [expr {($core_width - 16 * ($ram_width + $macro_slack) - ($wgt_width + $macro_slack)) / 9.0}]
        set middle  [expr {$row_height * round(($core_lly + $core_ury) / 2.0 / $row_height)}]
        dict set row_y 0 [expr {$middle - $ram_height}]
        dict set row_y 1 $middle
        set row_hang [dict create 0 top 1 bottom]
        foreach lane {0 1} {
            set row [concat [dict get $rings $lane] [list [dict get $detectors $lane] [dict get $weights $lane]]]
            put_pairs $row $lane $core_llx [dict get $row_y $lane] $channel
        }
        set east_x   $core_urx
        set band_lly [dict get $row_y 0]
        set band_ury [expr {$middle + $ram_height}]
        set west_span [list $core_lly $band_lly]
        set spare_regions [list \
            [list $core_llx $core_lly $core_urx $band_lly] \
            [list $core_llx $band_ury $core_urx $core_ury]]
    }
    default {
        error "unknown macro arrangement $::env(ARRANGEMENT)"
    }
}

puts [format "macros: %s, channel %.2f um" $::env(ARRANGEMENT) $channel]

# --------------------------------------------------------------------
# Records for the floorplan check
# --------------------------------------------------------------------

set channel_file [open $out/channels.txt w]
foreach entry $channels {
    puts $channel_file $entry
}
close $channel_file

# Regions that keep spare room for the final revision's logic; the
# floorplan check measures it after placement.
set spare_file [open $out/spare_regions.txt w]
foreach region $spare_regions {
    puts $spare_file $region
}
close $spare_file
