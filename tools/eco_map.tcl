# ====================================================================
# eco_map.tcl   Patch logic mapped onto the spare cell kinds
# ====================================================================

set patch_file [lindex $argv 0]
set out_file   [lindex $argv 1]
set kinds_file [lindex $argv 2]

set lib_folder $env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT} {
    read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# --------------------------------------------------------------------
# Only the spare kinds
# --------------------------------------------------------------------

set kinds {}
set handle [open $kinds_file]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2 && ![string match #* $line]} {
        lappend kinds [lindex $line 1]
    }
}
close $handle

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $kinds $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# The patch's cells are read back into logic and built anew from the
# spare kinds alone; without a clock the build is for area.
set_design_rules -same_polarity

# A patch output fed straight from a patch input, or a constant, would
# otherwise get a port buffer and take a BUFx2 spare. Assigns are kept
# instead, and the stage makes them plain connections.
set_port_buffer -none

read_rtl -top eco_patch $patch_file
synthesize -effort high

report_cell_usage
write_netlist $out_file
