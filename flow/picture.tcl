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

save_image -resolution 0.4 $::env(PICTURE_PNG)
