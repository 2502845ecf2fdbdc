# ====================================================================
# grid_moved_strap.tcl   One M7 VDD strap moved by one track
# ====================================================================

set net  [[ord::get_db_block] findNet VDD]
set done 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {$done || [$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        set layer [$box getTechLayer]
        set shift [expr {[$layer getPitch]}]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x0 y0 x1 y1 shape
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $shape
        puts "case: VDD strap on M7 at x [expr {$x0 / 1000.0}] moved by [expr {$shift / 1000.0}] um"
        set done 1
    }
}
