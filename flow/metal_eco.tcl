# ====================================================================
# metal_eco.tcl   Metal-only change on spare cells of a routed design
# ====================================================================

source flow/libraries.tcl

set out $::env(STAGE_OUT)
set eco $::env(ECO_DIFF)
file mkdir $out

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/rxw_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach  [expr {int($::env(SPARE_REACH) * $micron)}]

proc eco_stop {message} {
    puts "ECO STOP: $message"
    exit 1
}

proc lines_of {file} {
    set handle [open $file]
    set lines {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend lines [split $line \t]
        }
    }
    close $handle
    return $lines
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_stop "the released layout has no cell $name"
    }
    return $inst
}

proc pin_of {inst_name pin_name} {
    set iterm [[instance $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        eco_stop "cell $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    eco_stop "cell [$inst getName] has no output"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net behind an input port's own buffer, so that the port keeps a
# lone load.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        eco_stop "the released layout has no port $name"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    eco_stop "input port $name has no port buffer of its own, and the patch would load the pin directly"
}

# Cells and nets under dont_touch are freed while they are rewired and
# bound again afterwards.
set freed [dict create]
proc rewire {iterm net} {
    global freed
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            dict set freed $object 1
        }
    }
    touch [$iterm getNet]
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
        touch $net
    }
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# --------------------------------------------------------------------
# Patch netlist
# --------------------------------------------------------------------

# The mapped patch holds one module of library cells with named pins.
set handle [open $eco/mapped.v]
set text   [read $handle]
close $handle

set patch_cells {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend patch_cells [list [string trimleft $name \\] $master $connections]
}
set aliases {}
foreach {all left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases $left $right
}
puts "eco: patch of [llength $patch_cells] cells, [dict size $aliases] plain connections"

# --------------------------------------------------------------------
# Patch ports in the released design
# --------------------------------------------------------------------

set input_nets   [dict create]
set output_pins  [dict create]
foreach fields [lines_of $eco/ports.txt] {
    lassign $fields direction port kind name pin
    if {$direction eq "input"} {
        switch -- $kind {
            register  { set net [[pin_of $name QN] getNet] }
            port      { set net [port_net $name] }
            clock     { set net [[pin_of $name CLK] getNet] }
            default   { set net [[pin_of $name $pin] getNet] }
        }
        if {$net eq "NULL"} {
            eco_stop "patch input $port: $kind $name $pin has no net"
        }
        dict set input_nets $port $net
    } else {
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            set driver ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                eco_stop "output port $name has no port buffer to take the patch"
            }
            dict lappend output_pins $port [$driver findITerm A]
        } else {
            dict lappend output_pins $port [pin_of $name $pin]
        }
    }
}

# --------------------------------------------------------------------
# Free spares
# --------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and
# its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_input_tie_* [$inst getName]]} {
        continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                set unused 0
            }
        } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
                set unused 0
            }
        }
    }
    if {$unused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set spare_count 0
dict for {master insts} $free {
    incr spare_count [llength $insts]
}
puts "eco: $spare_count free spares of [dict size $free] kinds"

# --------------------------------------------------------------------
# Places that each patch cell should be near
# --------------------------------------------------------------------

proc resolve {net} {
    while {[dict exists $::aliases $net]} {
        set net [dict get $::aliases $net]
    }
    return $net
}

proc net_spot {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend points [centre [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend points [centre [$bterm getBBox]]
    }
    return $points
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Released pins that each patch cell reads or drives, and the patch
# cells that share a net with it
set all_points  {}
set cell_points [dict create]
set net_cells   [dict create]
foreach cell $patch_cells {
    lassign $cell name master connections
    set points {}
    dict for {pin net} $connections {
        set net [resolve $net]
        dict lappend net_cells $net $name
        if {[dict exists $input_nets $net]} {
            lappend points {*}[net_spot [dict get $input_nets $net]]
        }
        if {[dict exists $output_pins $net]} {
            foreach iterm [dict get $output_pins $net] {
                lappend points [centre [[$iterm getInst] getBBox]]
            }
        }
    }
    dict set cell_points $name $points
    lappend all_points {*}$points
}
if {[llength $all_points] == 0 && [llength $patch_cells] > 0} {
    eco_stop "the patch touches no pin of the released design"
}
set neighbours [dict create]
foreach cell $patch_cells {
    set name [lindex $cell 0]
    set others {}
    dict for {pin net} [lindex $cell 2] {
        foreach other [dict get $net_cells [resolve $net]] {
            if {$other ne $name && [lsearch -exact $others $other] < 0} {
                lappend others $other
            }
        }
    }
    dict set neighbours $name $others
}

# --------------------------------------------------------------------
# Spare for each patch cell
# --------------------------------------------------------------------

# The cell with the most known places, its released pins and the spares
# already chosen for its neighbours, goes next, to the nearest free
# spare of its kind near their mean. The stage stops before any change
# when a kind runs out within reach.
set masters [dict create]
foreach cell $patch_cells {
    dict set masters [lindex $cell 0] [lindex $cell 1]
}
set chosen [dict create]
set used   [dict create]
set left   [dict keys $masters]
while {[llength $left] > 0} {
    set next  ""
    set known -1
    foreach name $left {
        set points [dict get $cell_points $name]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $chosen $other]} {
                lappend points [centre [[lindex [dict get $chosen $other] 0] getBBox]]
            }
        }
        if {[llength $points] > $known} {
            set next       $name
            set known      [llength $points]
            set aim_points $points
        }
    }
    if {$known == 0} {
        set aim_points $all_points
    }
    set master [dict get $masters $next]
    lassign [mean $aim_points] x y
    set best ""
    if {[dict exists $free $master]} {
        foreach spare [dict get $free $master] {
            if {[dict exists $used [$spare getName]]} {
                continue
            }
            lassign [centre [$spare getBBox]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                set best          $spare
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set count 0
        if {[dict exists $free $master]} {
            foreach spare [dict get $free $master] {
                incr count [expr {![dict exists $used [$spare getName]]}]
            }
        }
        eco_stop [format "patch cell %s needs a free %s within %.0f um of (%.1f, %.1f) um, and the region has none left (%d free on the whole die); the change needs more spares of this kind than the region holds" \
            $next $master [expr {$reach / double($micron)}] [expr {$x / double($micron)}] [expr {$y / double($micron)}] $count]
    }
    dict set used [$best getName] 1
    dict set chosen $next [list $best $best_distance]
    set left [lsearch -all -inline -not -exact $left $next]
}

# Named ties whose level changed move their net onto the nearest free
# spare tie of the new level.
set tie_moves {}
foreach fields [lines_of $eco/changes.txt] {
    lassign $fields kind name old_master new_master
    if {$kind ne "tie"} {
        continue
    }
    set tie [instance $name]
    lassign [centre [$tie getBBox]] x y
    set best ""
    if {[dict exists $free $new_master]} {
        foreach spare [dict get $free $new_master] {
            if {[dict exists $used [$spare getName]]} {
                continue
            }
            lassign [centre [$spare getBBox]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                set best          $spare
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        eco_stop "tie $name needs a free $new_master within [expr {$reach / $micron}] um, and the region has none left"
    }
    dict set used [$best getName] 1
    lappend tie_moves [list $tie $best $best_distance]
}

# --------------------------------------------------------------------
# Timing of the released design
# --------------------------------------------------------------------

proc annotate {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

annotate $out/before.spef
file delete $out/before.spef
set handle [open $out/before.txt w]
puts $handle [format "%.1f %.1f %.1f %.1f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $handle

# --------------------------------------------------------------------
# Changes of the design
# --------------------------------------------------------------------

global_route -start_incremental

set spare_report {}
foreach move $tie_moves {
    lassign $move tie spare distance
    set net [[output_pin $tie] getNet]
    rewire [output_pin $tie] ""
    rewire [output_pin $spare] $net
    lappend spare_report [format "%-28s %-24s %-30s %6.1f" [$spare getName] [[$spare getMaster] getName] "tie [$tie getName]" [expr {$distance / double($micron)}]]
    puts "eco: tie [$tie getName] now [[$spare getMaster] getName], from spare [$spare getName]"
}

# Patch nets: released nets for the inputs, new nets for the rest.
set patch_nets [dict create]
proc patch_net {name} {
    global input_nets patch_nets block
    set name [resolve $name]
    if {[dict exists $input_nets $name]} {
        return [dict get $input_nets $name]
    }
    if {![dict exists $patch_nets $name]} {
        set net [odb::dbNet_create $block eco_[string map {\[ _ \] _} $name]]
        $net setSigType SIGNAL
        dict set patch_nets $name $net
    }
    return [dict get $patch_nets $name]
}

foreach cell $patch_cells {
    lassign $cell name master connections
    lassign [dict get $chosen $name] spare distance
    dict for {pin net_name} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_stop "spare [$spare getName] has no pin $pin"
        }
        rewire $iterm [patch_net $net_name]
    }
    lappend spare_report [format "%-28s %-24s %-30s %6.1f" [$spare getName] $master $name [expr {$distance / double($micron)}]]
}

# The changed points leave their old logic for the patch outputs.
set rewired 0
dict for {port iterms} $output_pins {
    set net [patch_net $port]
    foreach iterm $iterms {
        rewire $iterm $net
        incr rewired
    }
}

# Every input of a spare in use must have a net now.
foreach cell $patch_cells {
    set spare [lindex [dict get $chosen [lindex $cell 0]] 0]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            eco_stop "pin [$iterm getName] of the used spare is left open"
        }
    }
}

dict for {object flag} $freed {
    $object setDoNotTouch 1
}

# --------------------------------------------------------------------
# Global routing of the touched nets alone
# --------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

write_db $out/rxw.odb
write_verilog $out/rxw.v

set handle [open $out/spares_used.txt w]
puts $handle [format "# %-26s %-24s %-30s %6s" spare kind "patch cell" um]
foreach line $spare_report {
    puts $handle $line
}
close $handle

set handle [open $out/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle

set handle [open $out/summary.txt w]
puts $handle [format "patch_cells      %d" [llength $patch_cells]]
puts $handle [format "tie_changes      %d" [llength $tie_moves]]
puts $handle [format "pins_rewired     %d" $rewired]
puts $handle [format "nets_touched     %d" [dict size $touched]]
puts $handle [format "spares_freed     %d" [dict size $freed]]
close $handle
