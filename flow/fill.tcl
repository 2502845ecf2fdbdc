# ====================================================================
# fill.tcl   Filler and decap cells in every free site
# ====================================================================

# Each Vt needs fillers of its own implant.
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
