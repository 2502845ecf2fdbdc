# ====================================================================
# synth.tcl   Synthesis of rxw for the flow
# ====================================================================

set out_folder [lindex $argv 0]
set sdc_file   [lindex $argv 1]
set rtl_files  [lrange $argv 2 end]

set top        rxw
set platform   $env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

# --------------------------------------------------------------------
# Libraries: slow corner, LVT first, then SLVT
# --------------------------------------------------------------------

set cell_libs {}
foreach vt {LVT SLVT} {
    lappend cell_libs \
        $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The port driver of the constraints is an RVT buffer; it is read for
# the driver alone and barred below.
lappend cell_libs $lib_folder/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Macros last: the first library sets the time unit.
set macro_libs [list $lib_folder/fakeram_256x128.lib $lib_folder/fakeram7_256x32.lib]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

# DFFHQx4 and DFFLQ* have no scan twin; latches are not wanted; scan
# flops come in after the floorplan; RVT serves only as the port driver.
set_dont_use {
    DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
}

set_thread_count 8
set_reset_inputs {core_rst_n reg_rst_n}

# --------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------

# Every register of the RTL keeps its cell and name, holding the value
# itself rather than its complement, so that the sign-off register
# comparison and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT counts as dearer so that its share stays under 28% of the cells.
set_layout_estimate -figures {leak_price 0.5}

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_folder
synthesize -effort medium -stages $out_folder/stages

report_results                > $out_folder/results.rpt
report_cell_usage             > $out_folder/cells.rpt
report_checks -path_count 20  > $out_folder/timing.rpt
write_netlist $out_folder/$top.v
