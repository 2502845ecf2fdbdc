# ====================================================================
# floorplan.tcl   Outline, macros, pins, taps and power grid
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_verilog $::env(NETLIST)
link_design rxw

read_sdc constraints/rxw_func.sdc

# --------------------------------------------------------------------
# Areas of the synthesized netlist
# --------------------------------------------------------------------

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set micron       [$tech getDbUnitsPerMicron]
set cell_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

source flow/scan_swap.tcl

set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
}

# --------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------

# The specification's utilization is read one of two ways: standard-cell
# area over the core less the macros (cells), or cells and macros over
# the whole core (cells_and_macros). A frozen outline overrides both.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set aspect      $::env(ASPECT)
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width  [expr {[$site getWidth]  / double($micron)}]
set row_height  [expr {[$site getHeight] / double($micron)}]
set core_margin $::env(CORE_MARGIN)

switch $::env(UTILIZATION_READING) {
    cells            { set core_area [expr {$macro_area + $cell_area / $utilization}] }
    cells_and_macros { set core_area [expr {($macro_area + $cell_area) / $utilization}] }
    default          { error "unknown utilization reading $::env(UTILIZATION_READING)" }
}

set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.0f um2 (%.0f with scan), macros %.0f um2, reading %s at %.0f%%" \
    $cell_area $scan_area $macro_area $::env(UTILIZATION_READING) $::env(UTILIZATION)]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------
# Macros, pins, taps and grid
# --------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# Rows stop short of the macros' sides by the pin keep-out, so no cell
# stands in front of their pins; channels narrower than twice that have
# no rows at all. Above and below a macro two rows go too, or a pocket
# between macros can keep a row piece that no strap reaches.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $::env(PIN_KEEPOUT) \
    -halo_width_y   [expr {2 * $row_height}]

source flow/pockets.tcl
source flow/grid.tcl

# --------------------------------------------------------------------
# Records
# --------------------------------------------------------------------

set record [open $out/outline.txt w]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "scan_cell_area_um2   %.1f" $scan_area]
puts $record [format "macro_area_um2       %.1f" $macro_area]
puts $record [format "reading              %s" $::env(UTILIZATION_READING)]
puts $record [format "utilization_pct      %.1f" $::env(UTILIZATION)]
puts $record [format "core_um              %.3f %.3f" $core_width $core_height]
puts $record [format "die_um               %.3f %.3f" $die_width $die_height]
puts $record [format "arrangement          %s" $::env(ARRANGEMENT)]
close $record

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
