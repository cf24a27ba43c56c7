source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/2_floorplan.odb
read_constraints $sdc_func
set_parasitics
set_dont_use $dont_use

# The flow times scan_en as a live input, which the signoff modes hold at 0 and 1,
# so that repair buffers its net to every scan flop.
unset_case_analysis [get_ports scan_en]

repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# synthesis buffers go, the placer and repair put their own
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build/3_1_place_gp.odb
