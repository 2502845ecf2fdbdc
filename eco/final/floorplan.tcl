# ====================================================================
# floorplan.tcl   Final netlist in the frozen base floorplan
# ====================================================================

source flow/libraries.tcl

set out   $::env(STAGE_OUT)
set start $::env(FLOORPLAN_START)
set base  $::env(FLOORPLAN_BASE)
file mkdir $out

read_verilog $::env(NETLIST)
link_design rxw

read_sdc constraints/rxw_func.sdc

# --------------------------------------------------------------------
# Areas of the synthesized netlist
# --------------------------------------------------------------------

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set micron     [$tech getDbUnitsPerMicron]

proc cell_areas {block micron} {
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

lassign [cell_areas $block $micron] cell_area macro_area
source flow/scan_swap.tcl
set scan_area [lindex [cell_areas $block $micron] 0]

# --------------------------------------------------------------------
# Outline, pins, macros, taps and grid of the start database
# --------------------------------------------------------------------

# The floorplan's own instances are created under their names first,
# so that the DEF places them; its special nets then bring the grid.
set file [open $start/instances.txt]
set created 0
foreach line [split [read $file] \n] {
    if {[llength $line] != 3} {
        continue
    }
    lassign $line name master_name dont_touch
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setDoNotTouch $dont_touch
    incr created
}
close $file
puts "start: $created floorplan instances created"

foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType $type
}

read_def -floorplan_initialize $start/rxw.def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every instance of the start database must now be placed where it was.
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isBlock] || [string match TAPCELL* [$master getName]]) && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "start: $unplaced macros or taps left unplaced"
}

# --------------------------------------------------------------------
# FFT return registers beside their pins
# --------------------------------------------------------------------

# The compensator's input registers take the FFT return after 441 ps of
# the cycle outside. Left to the placer they drift up to 140 um west
# towards the filter, which costs the port paths their setup and puts
# their clocks far from the mean arrival. Each lane's set is fenced in
# a 20 um square at the east edge around its own pins, which span only
# about 4 um, so that the registers fill a quarter of it.
set fence_width [expr {int(20.0 * $micron)}]
set fence_margin [expr {int(8.0 * $micron)}]
set core_box [$block getCoreArea]
foreach lane {0 1} {
    set low  ""
    set high ""
    foreach port [$block getBTerms] {
        if {![regexp {^fr_(valid|stream|start|exp|i|q)\[(\d+)\]$} [$port getName] -> field bit]} {
            continue
        }
        set width [dict get {valid 1 stream 2 start 1 exp 4 i 16 q 16} $field]
        if {$bit / $width != $lane} {
            continue
        }
        set box [$port getBBox]
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    set region [odb::dbRegion_create $block fft_return_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core_box xMax] - $fence_width}] [expr {$low - $fence_margin}] \
        [$core_box xMax] [expr {$high + $fence_margin}]
    set group [odb::dbGroup_create $region fft_return_$lane]
    set fenced 0
    foreach inst [$block getInsts] {
        if {[string first "g_lane\[$lane\].u_compensator.in_" [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr fenced
        }
    }
    puts [format "fence: lane %d, %d return registers at the east edge, y %.1f to %.1f um" \
        $lane $fenced [expr {$low / double($micron)}] [expr {$high / double($micron)}]]
}

# --------------------------------------------------------------------
# Records
# --------------------------------------------------------------------

# The core and die sizes are the base floorplan's record.
set file [open $base/outline.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {core_um die_um}} {
        set [lindex $line 0] [lrange $line 1 end]
    }
}
close $file

set record [open $out/outline.txt w]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "scan_cell_area_um2   %.1f" $scan_area]
puts $record [format "macro_area_um2       %.1f" $macro_area]
puts $record [format "reading              %s" $::env(UTILIZATION_READING)]
puts $record [format "utilization_pct      %.1f" $::env(UTILIZATION)]
puts $record [format "core_um              %.3f %.3f" {*}$core_um]
puts $record [format "die_um               %.3f %.3f" {*}$die_um]
puts $record [format "arrangement          %s" $::env(ARRANGEMENT)]
close $record

foreach name {channels.txt spare_regions.txt rxw_pin_order.txt} {
    file copy -force $base/$name $out/$name
}

write_db  $out/rxw.odb
write_def $out/rxw.def
write_verilog $out/rxw.v
