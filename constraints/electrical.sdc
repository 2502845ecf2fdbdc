# ====================================================================
# electrical.sdc   Port drivers and loads
# ====================================================================

# A timing view of the block leaves the driver to the top, or it would
# be counted into every arc of the view.
if {![info exists ::rxw_timing_view] || !$::rxw_timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]
