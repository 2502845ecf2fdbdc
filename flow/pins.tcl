# ====================================================================
# pins.tcl   Port placement of the release and pin order record
# ====================================================================

# Front end on the south edge, FFT issue and return on the east edge,
# channel estimation on the north edge; register port, clocks, resets
# and scan on the west edge, where no macro row reaches it. Release 1.0
# fixed each port's place, which flow/pin_positions.txt records, and
# every later netlist keeps it.
set die_box  [$block getDieArea]
set die_left [expr {[$die_box xMin] / double($micron)}]
set die_low  [expr {[$die_box yMin] / double($micron)}]
set die_right [expr {[$die_box xMax] / double($micron)}]
set die_top  [expr {[$die_box yMax] / double($micron)}]

# Pin shapes are 24 nm wide and reach 84 nm into the die.
set pin_depth 0.084
set pin_width 0.024
set handle [open flow/pin_positions.txt]
set fixed 0
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [llength $line] != 4} {
        continue
    }
    lassign $line edge along name layer
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: port $name of the release is not in the netlist"
    }
    switch -- $edge {
        left   { set location [list [expr {$die_left + $pin_depth / 2}] $along]; set size [list $pin_depth $pin_width] }
        right  { set location [list [expr {$die_right - $pin_depth / 2}] $along]; set size [list $pin_depth $pin_width] }
        bottom { set location [list $along [expr {$die_low + $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
        top    { set location [list $along [expr {$die_top - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr fixed
}
close $handle

set signal_ports 0
foreach bterm [$block getBTerms] {
    incr signal_ports [expr {[$bterm getSigType] ni {POWER GROUND}}]
}
if {$fixed != $signal_ports} {
    error "pins: $fixed ports placed from the release, the netlist has $signal_ports"
}

# --------------------------------------------------------------------
# Pin order record
# --------------------------------------------------------------------

# One line a pin: edge, place along the edge in um, port and layer,
# sorted along each edge from its lower or left end.
set die       [$block getDieArea]
set placed    {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set gaps [dict create \
                bottom [expr {$y - [$die yMin] / double($micron)}] \
                top    [expr {[$die yMax] / double($micron) - $y}] \
                left   [expr {$x - [$die xMin] / double($micron)}] \
                right  [expr {[$die xMax] / double($micron) - $x}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {bottom top} ? $x : $y}]
            lappend placed [list $edge $along [$bterm getName] [[$box getTechLayer] getName]]
        }
    }
}

set pin_order [open $out/rxw_pin_order.txt w]
foreach edge {left bottom right top} {
    foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $placed $edge]] {
        lassign $entry edge along name layer
        puts $pin_order [format "%-6s %9.3f  %-16s %s" $edge $along $name $layer]
    }
}
close $pin_order
