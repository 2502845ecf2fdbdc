# ====================================================================
# scan_order.tcl   Scan chains reordered by clock leaf
# ====================================================================

# The chains were stitched by location before the tree existed, so
# neighbours in a chain often hang on different leaves, and each such
# pair needs hold buffers on its shift path. Each chain keeps its flops,
# its ends and its synchronizer pairs; within it, the flops of one leaf
# follow each other, leaves in the order in which the chain first meets
# them.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc chain_record {path} {
    set found [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set found [lindex $line 1] [lrange $line 3 end]
        }
    }
    close $file
    return $found
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

set record [chain_record [file dirname $::env(STAGE_IN)]/scan_chains.txt]
set leaf_pairs 0
set lengths {}
set reordered {}

for {set index 0} {$index < $chains} {incr index} {
    set names [dict get $record $index]
    set flops [lmap name $names {$block findInst $name}]
    if {"NULL" in $flops} {
        error "scan order: chain $index names a flop that is gone"
    }

    # --------------------------------------------------------------------
    # Units and their leaves
    # --------------------------------------------------------------------

    set units {}
    for {set at 0} {$at < [llength $flops]} {incr at} {
        set flop [lindex $flops $at]
        if {[string first stage1 [$flop getName]] >= 0} {
            lappend units [list $flop [lindex $flops [incr at]]]
        } else {
            lappend units [list $flop]
        }
    }

    # The first and last units keep their places, so the chain's ports
    # and their buffers stay as they are.
    set head  [lindex $units 0]
    set tail  [lindex $units end]
    set inner [lrange $units 1 end-1]

    set groups [dict create]
    foreach unit $inner {
        dict lappend groups [clock_leaf [lindex $unit 0]] $unit
    }
    set order [list $head]
    dict for {leaf members} $groups {
        lappend order {*}$members
    }
    lappend order $tail

    # --------------------------------------------------------------------
    # Stitching
    # --------------------------------------------------------------------

    set chain  [concat {*}$order]
    set source [[[lindex $chain 0] findITerm SI] getNet]
    set previous ""
    foreach flop $chain {
        if {$previous ne ""} {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect [[$previous findITerm QN] getNet]
            if {[clock_leaf $previous] eq [clock_leaf $flop]} {
                incr leaf_pairs
            }
        }
        set previous $flop
    }
    lappend lengths [llength $chain]
    lappend reordered $chain
}

set file [open $::env(STAGE_OUT)/scan_chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
    set chain [lindex $reordered $index]
    puts $file "chain $index [llength $chain] [lmap flop $chain {$flop getName}]"
}
close $file

set pairs [expr {[tcl::mathop::+ {*}$lengths] - $chains}]
puts "scan order: $chains chains of [join $lengths { }] flops, $leaf_pairs of $pairs neighbours on one leaf"
