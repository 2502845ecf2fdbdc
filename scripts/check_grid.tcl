# ====================================================================
# check_grid.tcl   Power and ground shapes against a reference list
# ====================================================================

read_db $::env(GRID_DB)

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

if {[info exists ::env(GRID_EDIT)]} {
    source $::env(GRID_EDIT)
}

proc box_text {box} {
    format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# --------------------------------------------------------------------
# Every shape of the supply nets, one line each
# --------------------------------------------------------------------

set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes "$name via [$via getName] [box_text $box]"
            } else {
                lappend shapes "$name wire [[$box getTechLayer] getName] [$box getWireShapeType] [box_text $box]"
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes "$name pin [[$box getTechLayer] getName] [box_text $box]"
            }
        }
    }
}
set shapes [lsort $shapes]

set file [open $::env(GRID_OUT) w]
puts $file [join $shapes \n]
close $file
puts "check-grid: [llength $shapes] supply shapes in $::env(GRID_DB)"

if {[llength $shapes] == 0} {
    puts "FAIL  no supply shapes"
    exit 1
}

# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

if {![info exists ::env(GRID_REFERENCE)]} {
    exit 0
}

set file [open $::env(GRID_REFERENCE)]
set reference [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

set missing {}
set added   {}
set present [dict create]
foreach shape $shapes {
    dict set present $shape 1
}
foreach shape $reference {
    if {![dict exists $present $shape]} {
        lappend missing $shape
    }
    dict unset present $shape
}
set added [dict keys $present]

foreach shape [lrange $missing 0 9] {
    puts "  missing $shape"
}
foreach shape [lrange $added 0 9] {
    puts "  added   $shape"
}
if {[llength $missing] > 0 || [llength $added] > 0} {
    puts [format "FAIL  supply shapes: %d of %d missing, %d added" \
        [llength $missing] [llength $reference] [llength $added]]
    exit 1
}
puts [format "PASS  supply shapes: all %d equal" [llength $reference]]
