# ====================================================================
# grid.tcl   Block power grid and the chip grid over it
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Block grid: M1 rails, M5, M6 and M7 straps
# --------------------------------------------------------------------

# M5 straps run over the macros too and meet their M4 supply stripes;
# at 5.4 um each 16.72 um macro gets three pairs. M6 and M7 spread the
# current between the M5 straps and the chip grid above.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}

# The M1 rails are doubled on M2: stacks from bare M1 rails to M5 put V1
# cuts corner to corner closer than the layout rules allow.
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 1.000

# One more M5 pair runs down the middle of every channel and feeds the
# pocket row at its outer end, which no strap of the 5.4 um pitch
# crosses.
set pocket_centres {}
foreach row [[ord::get_db_block] getRows] {
    if {[string match POCKET_* [$row getName]]} {
        set box [$row getBBox]
        lappend pocket_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    }
}
set pocket_centres [lsort -real -unique $pocket_centres]
if {[llength $pocket_centres] > 1} {
    set channel_pitch [expr {[lindex $pocket_centres 1] - [lindex $pocket_centres 0]}]
    set channel_first [expr {[lindex $pocket_centres 0] - 0.096 - $core_llx}]
    add_pdn_stripe -grid block -layer M5 -width 0.120 -spacing 0.072 \
        -pitch [format %.3f $channel_pitch] -offset [format %.3f $channel_first]
}

# --------------------------------------------------------------------
# Chip grid: M8 and M9 at the chip's pitch
# --------------------------------------------------------------------

set chip_pitch $::env(CHIP_GRID_PITCH)
add_pdn_stripe -grid block -layer M8 -width 1.600 -spacing 1.600 -pitch $chip_pitch -offset 2.000
add_pdn_stripe -grid block -layer M9 -width 1.600 -spacing 1.600 -pitch $chip_pitch -offset 2.000

# --------------------------------------------------------------------
# Vias
# --------------------------------------------------------------------

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# The kit's default arrays put V6 and V8 cuts closer than the layout
# rules allow, so the cut pitch is set by hand.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# A macro's signal pins end 24 nm inside its edge, and the M4 of a
# supply via on the stripe beside a pin can stand 38 nm from the wire
# that the router lays on that pin, under the deck's 40 nm end-to-end
# spacing (M4.S.2), which the router does not know. Such vias are
# removed; their stripes keep the vias of the other M5 straps.
set end_spacing [expr {round(0.040 * $micron)}]
set signal_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
                    set rect [$box getBox]
                    $transform apply $rect
                    dict lappend signal_pins [expr {[$rect yMin] / $micron}] \
                        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
}

set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            set via [$sbox getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            lassign [$sbox getViaXY] via_x via_y
            set close 0
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set x0 [expr {[$box xMin] + $via_x}]
                set x1 [expr {[$box xMax] + $via_x}]
                set y0 [expr {[$box yMin] + $via_y}]
                set y1 [expr {[$box yMax] + $via_y}]
                set band [expr {$y0 / $micron}]
                foreach key [list [expr {$band - 1}] $band [expr {$band + 1}]] {
                    if {![dict exists $signal_pins $key]} {
                        continue
                    }
                    foreach pin [dict get $signal_pins $key] {
                        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
                        set gap     [expr {max($pin_x0 - $x1, $x0 - $pin_x1)}]
                        set overlap [expr {min($y1, $pin_y1) - max($y0, $pin_y0)}]
                        if {$gap < $end_spacing && $overlap > 0} {
                            set close 1
                        }
                    }
                }
            }
            if {$close} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "grid: removed $removed supply vias within [format %.3f [expr {$end_spacing / double($micron)}]] um of a macro's signal pin"
