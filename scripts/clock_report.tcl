# ====================================================================
# clock_report.tcl   Clock insertion, skew, port spread and slew
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set tag      [dict get {slow SS typical TT fast FF} $corner]

# Port registers must lie within 5% of the period or 30 ps of the
# mean register arrival, whichever is larger. Sign-off holds clock-pin
# slew to 60 ps at the typical corner; the tree is built to meet it at
# every corner, so every corner is held to it here.
set port_groups   {fe_* fr_* fi_* ce_*}
set spread_share  0.05
set spread_floor  30.0
set slew_limit    60.0

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

foreach lef {
    asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef fakeram7_256x32.lef
} {
    read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach family [list INVBUF_${vt}_${tag}_nldm_220122 SIMPLE_${vt}_${tag}_nldm_211120 \
                        AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$family.lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_def $::env(CLOCK_DEF)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    puts "clock report: applying [file tail $::env(CLOCK_EDIT)]"
    source $::env(CLOCK_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------
# Clock tree and parasitics
# --------------------------------------------------------------------

set block       [ord::get_db_block]
set clock_nets  {}
set routed      0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
        if {[$net getWire] ne "NULL"} {
            set routed 1
        }
    }
}
if {[llength $clock_nets] == 0} {
    puts "FAIL  no clock tree in $::env(CLOCK_DEF)"
    exit 1
}

# A routed design is extracted unless CLOCK_PARASITICS asks for the
# placement estimate, which the flow's own reports use. Extraction
# alone leaves timing unannotated, so its SPEF is written and read back.
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "estimate"} {
    set routed 0
}

if {$routed} {
    set spef $::env(CLOCK_WORK)/rxw_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# --------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------

# Arrivals are taken midway between early and late, so that the
# derates of the constraints widen no spread.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    if {[llength $values] == 0} {
        return {0 - - -}
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Clock pin of every register and macro, by clock
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    set sinks($name,registers) {}
    set sinks($name,macros) {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macros" : "registers"}]
        lappend sinks($name,$kind) [list [get_full_name $pin] [arrival $pin] [get_full_name $cell]]
    }
}

# --------------------------------------------------------------------
# Insertion and skew
# --------------------------------------------------------------------

puts ""
puts "clock report, $corner corner, $parasitics, $::env(CLOCK_DEF)"
puts ""
puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set means [dict create]
foreach clock $clocks {
    foreach kind {registers macros} {
        set times [lmap entry $sinks($clock,$kind) {lindex $entry 1}]
        lassign [summary $times] count low mean high
        if {$count == 0} {
            continue
        }
        puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $low $mean $high \
                  [expr {$high - $low}]]
        if {$kind eq "registers"} {
            dict set means $clock $mean
        }
    }
}

# --------------------------------------------------------------------
# Port registers against the mean register arrival
# --------------------------------------------------------------------

# Paths between the asynchronous clocks have no common period
suppress_message STA 1010

set failed 0
set port_cells [dict create]
foreach group $port_groups {
    set ports [get_ports -quiet $group]
    if {[llength $ports] == 0} {
        puts "FAIL  no ports match $group"
        set failed 1
        continue
    }
    # One timed path to each register that a port reaches, or from each
    # register that reaches a port
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set ends [find_timing_paths -from $ports -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set side endpoint
    } else {
        set ends [find_timing_paths -to $ports -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set side startpoint
    }
    foreach end $ends {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} {
            continue
        }
        dict lappend port_cells [get_full_name [get_cells -of_objects $pin]] $group
    }
}

puts ""
puts [format "%-9s %6s %8s %8s %8s  %s" clock ports "spread" limit over "worst register"]
foreach clock $clocks {
    if {![dict exists $means $clock]} {
        continue
    }
    set mean   [dict get $means $clock]
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {max($spread_share * $period, $spread_floor)}]
    set count  0
    set over   0
    set worst  0.0
    set worst_name "-"
    foreach entry $sinks($clock,registers) {
        lassign $entry pin time cell
        if {![dict exists $port_cells $cell]} {
            continue
        }
        incr count
        set offset [expr {abs($time - $mean)}]
        if {$offset > $limit} {
            incr over
        }
        if {$offset > $worst} {
            set worst $offset
            set worst_name "$cell ([join [lsort -unique [dict get $port_cells $cell]] { }])"
        }
    }
    if {$count == 0} {
        continue
    }
    puts [format "%-9s %6d %8.1f %8.1f %8d  %s" $clock $count $worst $limit $over $worst_name]
    if {$over > 0} {
        puts [format "FAIL  %s: port registers over %.1f ps from the mean arrival of %.1f ps: %d of %d" \
                  $clock $limit $mean $over $count]
        set failed 1
    }
}
if {[dict size $port_cells] == 0} {
    puts "FAIL  no port registers found"
    set failed 1
}

# --------------------------------------------------------------------
# Slew at every clock tree pin
# --------------------------------------------------------------------

# Pins of the tree itself, and the sinks it feeds
set kind_of [dict create]
foreach clock $clocks {
    foreach kind {registers macros} {
        foreach entry $sinks($clock,$kind) {
            dict set kind_of [lindex $entry 0] $kind
        }
    }
}
foreach kind {tree registers macros} {
    set slews($kind) {}
}
set slew_misses {}
foreach pin [get_pins */*] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set name [get_full_name $pin]
    set kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "tree"}]
    lappend slews($kind) [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $name]
}

puts ""
puts [format "%-10s %6s %8s %6s  %s" "clock pins" count "slew" over "worst pin"]
foreach kind {tree registers macros} {
    if {[llength $slews($kind)] == 0} {
        continue
    }
    set sorted [lsort -real -decreasing -index 0 $slews($kind)]
    set over 0
    foreach entry $sorted {
        if {[lindex $entry 0] <= $slew_limit} {
            break
        }
        incr over
    }
    lassign [lindex $sorted 0] worst name
    puts [format "%-10s %6d %8.1f %6d  %s" $kind [llength $sorted] $worst $over $name]
    if {$over > 0} {
        lappend slew_misses [format "%d %s pins, worst %.1f ps at %s" $over $kind $worst $name]
    }
}
puts [format "pins are counted over %.0f ps" $slew_limit]
puts ""
foreach miss $slew_misses {
    puts "FAIL  clock slew over [format %.0f $slew_limit] ps: $miss"
    set failed 1
}

if {$failed} {
    puts "clock report: FAIL"
    exit 1
}
puts "clock report: port registers within their spread, clock pins within their slew"
