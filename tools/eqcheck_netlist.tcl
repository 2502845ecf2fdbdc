# ====================================================================
# eqcheck_netlist.tcl   Layout netlist without the scan outputs
# ====================================================================

# The RTL ties scan_out low and the layout drives it from the chains,
# so the proof leaves the port out of both designs.
source flow/libraries.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
