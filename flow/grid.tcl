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
