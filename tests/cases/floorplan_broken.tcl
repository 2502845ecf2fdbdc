# ====================================================================
# floorplan_broken.tcl   South-row macro turned to face the die edge
# ====================================================================

# The floorplan check must fail on this: the first 256x128 macro of
# the south row is mirrored so that its read data face the edge, not
# the logic band.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set flipped [dict create MX R0 R180 MY]
    if {[dict exists $flipped [$inst getOrient]]} {
        puts "turning [$inst getName] from [$inst getOrient] to [dict get $flipped [$inst getOrient]]"
        set status [$inst getPlacementStatus]
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $flipped [$inst getOrient]]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        break
    }
}
