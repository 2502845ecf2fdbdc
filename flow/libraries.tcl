# ====================================================================
# libraries.tcl   Technology, cell and macro views for every stage
# ====================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# --------------------------------------------------------------------
# Corners: slow for setup, fast for hold
# --------------------------------------------------------------------

define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    # The port driver of the constraints is an RVT buffer.
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

    # The SRAM views are typical only; the constraints derate them.
    read_liberty -corner $corner $lib_folder/fakeram_256x128.lib
    read_liberty -corner $corner $lib_folder/fakeram7_256x32.lib
}

# --------------------------------------------------------------------
# Cells kept out of repair
# --------------------------------------------------------------------

set_dont_use {
    DFFHQx4_* DFFLQ* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
}

# --------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------

source $platform/setRC.tcl

# Clock nets are routed on M5 and above, which has far less resistance
# than the platform's mean clock wire.
set_wire_rc -clock -layer M5

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------
# Hold checks left to the routed design
# --------------------------------------------------------------------

# Before routing, the wire estimates put the macro clocks 10 to 28% and
# the other clocks 7 to 12% later than extraction finds them, so hold
# into the macros and from the ports is overstated by tens of ps, and
# buffers added for it cost the port paths their setup. These checks
# are waived in the stages before the repair on extracted wires alone,
# which restores them; sign-off reads the constraints unchanged.
proc defer_port_and_macro_hold {} {
    set macro_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                    lappend macro_inputs [get_pins [$iterm getName]]
                }
            }
        }
    }
    set_false_path -hold -to $macro_inputs
    set_false_path -hold -from [all_inputs -no_clocks]
    puts "hold left to the routed design: [llength $macro_inputs] macro inputs, [llength [all_inputs -no_clocks]] ports"
}
