# ====================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ====================================================================

# reg_clk flops form the last chain alone; core_clk flops are shared
# out over the others in horizontal bands, each run east along its lower
# half and back west along its upper half, so that both ends lie near
# the scan pins on the west edge. A synchronizer's first stage is always
# followed by its second, so that no chain ends on a first stage.
# ASAP7's scan flop has only an inverting output, so every chain inverts.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------
# Flops by clock, synchronizer stages joined
# --------------------------------------------------------------------

set flops [dict create core_clk {} reg_clk {}]
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    dict set by_name [$inst getName] $inst
}

# A unit is one flop, or a synchronizer's first stage with its second.
proc units_of {insts} {
    global by_name
    set seconds [dict create]
    foreach inst $insts {
        set name [$inst getName]
        if {[string first stage1 $name] >= 0} {
            set partner [string map {stage1 stage2} $name]
            if {![dict exists $by_name $partner]} {
                error "synchronizer stage $name has no second stage $partner"
            }
            dict set seconds $partner $name
        }
    }
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $seconds $name]} {
            continue
        }
        if {[string first stage1 $name] >= 0} {
            lappend units [list $inst [dict get $by_name [string map {stage1 stage2} $name]]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Splits units into count bands by height, each ordered east then west.
proc serpentine {units count} {
    set placed [lmap unit $units { concat [centre [lindex $unit 0]] [list $unit] }]
    set placed [lsort -integer -index 1 $placed]
    set total  [llength $placed]
    set bands  {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set slice [lrange $placed $first $last]
        set half  [expr {[llength $slice] / 2}]
        set lower [lsort -integer -index 0 [lrange $slice 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 0 [lrange $slice $half end]]
        set chain {}
        foreach entry [concat $lower $upper] {
            lappend chain {*}[lindex $entry 2]
        }
        lappend bands $chain
    }
    return $bands
}

set core_chains [serpentine [units_of [dict get $flops core_clk]] [expr {$chains - 1}]]
set reg_chains  [serpentine [units_of [dict get $flops reg_clk]] 1]
set all_chains  [concat $core_chains $reg_chains]

# --------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------

set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set chain   [lindex $all_chains $index]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set source  [$in_port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $source
    }

    foreach flop $chain {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
    }

    # The RTL ties the chain outputs low; the tie goes once it drives
    # nothing else.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied     [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $out_port connect $source
    lappend lengths [llength $chain]
}

set record [open $::env(STAGE_OUT)/scan_chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
    set chain [lindex $all_chains $index]
    puts $record "chain $index [llength $chain] [lmap flop $chain {$flop getName}]"
}
close $record
puts "scan stitch: $chains chains of [join $lengths { }] flops"
