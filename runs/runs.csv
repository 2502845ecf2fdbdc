run,netlist_cells,reading,arrangement,core_um,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,hold_buffers,row_use_pct,power_mw,ir_drop_pct,record
floorplan_edge_rows,83854,cells,edge_rows,300.3x231.1,global route,-26.5,-162.2,-9.7,0,,60577,,,,,floorplan_trials.rst
floorplan_centre_rows,83854,cells,centre_rows,300.3x231.1,global route,-398.8,-47399.5,-9.9,0,,60803,,,,,floorplan_trials.rst
floorplan_east_column,83854,cells_and_macros,east_column,375.1x288.6,global route,-57.8,-4949.1,-13.9,0,,60883,,,,,floorplan_trials.rst
placement_base,83892,cells,edge_rows,300.3x231.1,placement,28.2,0.0,-5.6,,,60489,,,,,placement_base.rst
tree_base,83892,cells,edge_rows,300.3x231.1,clock tree,4.7,0.0,9.9,,,61359,,,,,placement_base.rst
route_first,83892,cells,edge_rows,300.3x231.1,detailed route (sign-off timing),-0.6,-0.6,5.8,0,0,61425,8891,89.8,,,route_first.rst
route_buffered,83892,cells,edge_rows,300.3x231.1,detailed route (sign-off timing),5.1,0.0,4.9,0,0,61316,9088,,,,route_first.rst
route_m2_rails,83892,cells,edge_rows,300.3x231.1,detailed route (sign-off timing),-5.2,-56.1,1.0,0,0,61475,9278,89.5,,,route_first.rst
route_hold_extracted,83892,cells,edge_rows,300.3x231.1,eco route (sign-off timing),28.5,0.0,-5.6,0,0,,2378,86.5,,,route_hold.rst
route_hold_no_ndr,83892,cells,edge_rows,300.3x231.1,eco route (sign-off timing),21.0,0.0,-0.5,0,0,60950,2707,87.5,,,route_hold.rst
route_hold_margin8,83892,cells,edge_rows,300.3x231.1,eco route (sign-off timing),15.8,0.0,2.3,0,0,60954,3458,87.5,,,route_hold.rst
power_bumps,83892,cells,edge_rows,300.3x231.1,eco route (sign-off power and drop),,,,0,0,60954,3458,87.5,100.5,1.40,power_grid.rst
tree_small_clusters,83892,cells,edge_rows,300.3x231.1,eco route (flow timing),17.6,0.0,8.1,0,0,,2900,,,,clock_slew.rst
tree_long_wires,83892,cells,edge_rows,300.3x231.1,eco route (flow timing),-27.3,-51.2,7.8,0,0,,6250,,,,clock_slew.rst
signoff_first,83892,cells,edge_rows,300.3x231.1,eco route (whole sign-off),15.8,0.0,2.3,0,0,60954,3458,87.5,100.5,1.40,signoff_first.rst
pocket_bufx4,83892,cells,edge_rows,300.3x231.1,eco route (flow timing),15.2,0.0,8.9,0,0,,3411,,,,clock_slew.rst
pocket_bufx8,83892,cells,edge_rows,300.3x231.1,eco route (sign-off slack),13.9,0.0,6.6,0,0,,3619,,,,clock_slew.rst
final_draft_place,86176,cells,edge_rows,300.3x231.1,placement (ideal clocks),30.4,0.0,-3.2,,,,,,,,final_draft_trial.rst
final_draft_route,86176,cells,edge_rows,300.3x231.1,eco route (sign-off slack),7.3,0.0,0.2,0,0,,3680,,,,final_draft_trial.rst
far_gate_buffers,83892,cells,edge_rows,300.3x231.1,eco route (flow timing),-7.4,-12.7,-5.5,0,0,,9823,,,,clock_slew.rst
signoff_frozen,83892,cells,edge_rows,300.3x231.1,eco route (whole sign-off),5.5,0.0,3.3,0,0,60971,3917,,99.9,1.69,clock_slew.rst
tree_drivers,83892,cells,edge_rows,300.3x231.1,eco route (flow timing),7.1,0.0,8.3,0,0,,3758,,,,clock_slew.rst
signoff_final,83892,cells,edge_rows,300.3x231.1,eco route (whole sign-off),6.0,0.0,2.3,0,0,60964,3758,,99.9,1.67,signoff_final.rst
final_first,86995,cells,edge_rows,300.3x231.1,eco route (whole sign-off),13.8,0.0,3.2,0,0,15733,3426,,,,final_closure.rst
final_level,,cells,edge_rows,300.3x231.1,eco route (sign-off slack),-0.1,-0.1,3.1,0,,,3310,,,,final_closure.rst
final_fence,,cells,edge_rows,300.3x231.1,eco route (sign-off slack),13.2,0.0,-0.2,0,,,3728,,,,final_closure.rst
final_hold_sram,86515,cells,edge_rows,300.3x231.1,hold round (sign-off slack),25.6,0.0,4.5,0,,,3339,,,,final_closure.rst
final_hold_ports,86515,cells,edge_rows,300.3x231.1,hold round (sign-off slack),8.1,0.0,5.7,0,,,3354,,,,final_closure.rst
final_hold_sram10,86515,cells,edge_rows,300.3x231.1,hold round (sign-off slack),8.4,0.0,8.5,0,,,3548,,,,final_closure.rst
final_clock_split,86515,cells,edge_rows,300.3x231.1,hold round (sign-off slack),9.6,0.0,8.5,0,,,3770,,,,final_closure.rst
base_detector,83904,cells,edge_rows,300.3x231.1,eco route (whole sign-off),12.7,0.0,7.6,0,0,15380,3194,,100.8,1.55,final_closure.rst
final_signoff,86481,cells,edge_rows,300.3x231.1,hold round (whole sign-off),21.3,0.0,8.3,0,0,15715,3797,,102.1,1.88,final_closure.rst
root_beside_pin,83904,cells,edge_rows,300.3x231.1,eco route (flow extraction),24.4,0.0,8.4,0,,,3167,,,,clock_port_buffer.rst
clock_port_buffer_base,83904,cells,edge_rows,300.3x231.1,eco route (sign-off timing),17.1,0.0,3.2,0,,,3150,,,,clock_port_buffer.rst
clock_port_buffer_final,86481,cells,edge_rows,300.3x231.1,hold round (sign-off timing),19.6,0.0,9.1,0,,,3507,,,,clock_port_buffer.rst
release_1_0_base,83904,cells,edge_rows,300.3x231.1,eco route (whole sign-off and release),17.1,0.0,3.2,0,0,15325,3150,,100.5,1.69,release.rst
release_1_0_final,86481,cells,edge_rows,300.3x231.1,hold round (whole sign-off and release),19.6,0.0,9.1,0,0,15694,3507,,102.1,1.84,release.rst
spares_tied_base,83732,cells,edge_rows,300.3x231.1,eco route (sign-off timing),3.5,0.0,3.9,0,,,3564,,,,spares.rst
spares_tied_final,86609,cells,edge_rows,300.3x231.1,hold round (sign-off timing),13.8,0.0,6.7,0,,,3741,,,,spares.rst
release_1_1_base,83732,cells,edge_rows,300.3x231.1,eco route (whole sign-off),8.0,0.0,2.7,0,0,15632,3896,,101.0,1.58,release_1_1.rst
release_1_1_final,86609,cells,edge_rows,300.3x231.1,hold round (whole sign-off),12.8,0.0,7.4,0,0,16002,4576,,102.3,1.71,release_1_1.rst
clock_distance_base,83732,cells,edge_rows,300.3x231.1,eco route (sign-off timing),14.1,0.0,3.8,0,,,3821,,,,base_clock_slew_1_1.rst
clock_distance_final,86609,cells,edge_rows,300.3x231.1,hold round (sign-off timing),14.1,0.0,7.7,0,,,3742,,,,base_clock_slew_1_1.rst
release_1_1b_base,83732,cells,edge_rows,300.3x231.1,eco route (release run),14.1,0.0,3.8,0,0,15556,3821,,102.9,1.80,release_1_1.rst
release_1_1b_final,86609,cells,edge_rows,300.3x231.1,hold round (whole sign-off and release),14.1,0.0,7.7,0,0,15890,3742,,104.6,1.62,release_1_1.rst
release_1_1c_base,83732,cells,edge_rows,300.3x231.1,eco route (whole recorded sign-off),14.1,0.0,3.8,0,0,15556,3821,,102.9,1.80,release_1_1.rst
release_1_1c_final,86609,cells,edge_rows,300.3x231.1,hold round (whole recorded sign-off),14.1,0.0,7.7,0,0,15890,3742,,104.6,1.62,release_1_1.rst
drc_die_flat_base,83732,cells,edge_rows,300.3x231.1,whole-die DRC of 58fad3e (metal and via rules),,,,,10,,,,,,drc_die.rst
drc_die_flat_final,86609,cells,edge_rows,300.3x231.1,whole-die DRC of 58fad3e (metal and via rules),,,,,10,,,,,,drc_die.rst
drc_die_fix_base,83732,cells,edge_rows,300.3x231.1,whole-die DRC of 1285ce2 (metal and via rules),,,,,0,,,,,,drc_die.rst
drc_die_fix_final,86609,cells,edge_rows,300.3x231.1,whole-die DRC of 1285ce2 (metal and via rules),,,,,0,,,,,,drc_die.rst
release_1_1d_base,83732,cells,edge_rows,300.3x231.1,eco route (whole recorded sign-off and release),14.1,0.0,3.8,0,0,15556,3821,,102.9,1.80,release_1_1.rst
release_1_1d_final,86609,cells,edge_rows,300.3x231.1,hold round (whole recorded sign-off and release),14.1,0.0,7.7,0,0,15890,3742,,104.6,1.62,release_1_1.rst
