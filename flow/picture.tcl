# ====================================================================
# picture.tcl   Layout picture from a stage's DEF
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {
    asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef fakeram7_256x32.lef
} {
    read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# The supply grid, the fill and the signal wires cover the whole die,
# so they leave this session's copy before the picture is drawn; the
# cells, the macros and the clock wiring stay.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -resolution 0.5 $::env(PICTURE_PNG)
