# ====================================================================
# start.tcl   Frozen part of the base floorplan database
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(STAGE_IN)

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Placed instances stay, the netlist goes
# --------------------------------------------------------------------

# Only the floorplan's own instances are placed at this stage: macros,
# taps and the pocket rows' taps and clock buffers. The base netlist's
# cells are unplaced and leave with their nets; ports and the grid stay.
set kept [open $out/instances.txt w]
set removed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        puts $kept [format "%s %s %d" [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]]
        continue
    }
    odb::dbInst_destroy $inst
    incr removed
}
close $kept

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

puts [format "start: %d instances kept, %d removed, %d ports, %d nets" \
    [llength [$block getInsts]] $removed [llength [$block getBTerms]] [llength [$block getNets]]]

write_db  $out/rxw.odb
write_def $out/rxw.def
