# ====================================================================
# pins.tcl   Port placement by interface and pin order record
# ====================================================================

# Front end on the south edge, FFT issue and return on the east edge,
# channel estimation on the north edge; register port, clocks, resets
# and scan on the west edge, where no macro row reaches it.

# Bits of each lane's packed buses, as {port width} pairs.
proc lane_bits {lane fields} {
    set bits {}
    foreach {port width} $fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits "$port\[[expr {$width * $lane + $bit}]\]"
        }
    }
    return $bits
}

set front_end  {fe_valid 1 fe_stream 2 fe_start 1 fe_long 1 fe_i 16 fe_q 16}
set fft_issue  {fi_valid 1 fi_stream 2 fi_start 1 fi_exp 4 fi_i 16 fi_q 16}
set fft_return {fr_valid 1 fr_stream 2 fr_start 1 fr_exp 4 fr_i 16 fr_q 16}
set channel_estimation {ce_valid 1 ce_stream 2 ce_start 1 ce_i 16 ce_q 16}

set south_from [expr {$core_llx + 0.1 * ($east_x - $core_llx)}]
set south_to   [expr {$east_x - 0.1 * ($east_x - $core_llx)}]
set middle_y   [expr {($core_lly + $core_ury) / 2.0}]

foreach lane {0 1} {
    set_io_pin_constraint -region bottom:$south_from-$south_to \
        -group -order -pin_names [lane_bits $lane $front_end]
    set_io_pin_constraint -region top:$south_from-$south_to \
        -group -order -pin_names [lane_bits $lane $channel_estimation]
}

set east_lanes [dict create \
    0 [list $core_lly $middle_y] \
    1 [list $middle_y $core_ury]]
foreach lane {0 1} {
    lassign [dict get $east_lanes $lane] from to
    set_io_pin_constraint -region right:$from-$to \
        -group -order -pin_names [concat [lane_bits $lane $fft_issue] [lane_bits $lane $fft_return]]
}

# West edge: register port, then clocks, resets and test.
lassign $west_span west_from west_to
set register_port [concat csr_req csr_write csr_ack \
    [lane_bits 0 {csr_addr 12 csr_wdata 32 csr_rdata 32}]]
set clock_reset   {core_clk core_rst_n reg_clk reg_rst_n}
set test_ports    [concat scan_en test_mode [lane_bits 0 {scan_in 16 scan_out 16}]]

set_io_pin_constraint -region left:$west_from-$west_to -group -order \
    -pin_names [concat $register_port $clock_reset $test_ports]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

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
