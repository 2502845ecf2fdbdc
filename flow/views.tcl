# ====================================================================
# views.tcl   Hand-off views of the routed block, one corner a session
# ====================================================================

# Each corner's timing view comes from a session that holds that corner
# alone; with several loaded, every view gets the slow clock-to-output.
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM
set corner     $::env(VIEW_CORNER)
set tag        [dict get {slow SS typical TT fast FF} $corner]
set out        $::env(STAGE_OUT)
file mkdir $out

foreach lef {
    asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef fakeram7_256x32.lef
} {
    read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
    read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_folder/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_folder/fakeram_256x128.lib
read_liberty $lib_folder/fakeram7_256x32.lib

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set ::rxw_timing_view  1
read_sdc constraints/rxw_func.sdc

# Extraction annotates nothing by itself, so the timing model is
# written from the SPEF read back.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rxw_$corner.spef
read_spef  $out/rxw_$corner.spef

write_timing_model $out/rxw_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $out/rxw.lef
    write_verilog      $out/rxw.v
    write_sdc          $out/rxw.sdc
}
