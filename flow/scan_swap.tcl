# ====================================================================
# scan_swap.tcl   Replace plain flip-flops by their scan twins
# ====================================================================

# DFFHQNxN becomes SDFHxN of the same Vt. The new cell keeps the old
# name and nets, so that equivalence pairs the registers; its scan
# enable goes to scan_en and its scan input waits for stitching.

set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
set swapped   0
set skipped   {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        continue
    }
    set name       [$inst getName]
    set scan_cell  [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set nets       {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_net
    incr swapped
}

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend skipped "[$inst getName] ([[$inst getMaster] getName])"
    }
}

puts "scan swap: $swapped flip-flops replaced, [llength $skipped] left without a twin"
foreach entry $skipped {
    puts "  unscanned $entry"
}
