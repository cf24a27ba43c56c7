source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] gate_clone.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/3_place.odb
read_constraints $sdc_func
set_parasitics
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
file delete $reports/cts_timing.txt

# scan_en live, as in placement
unset_case_analysis [get_ports scan_en]

# macro clock pins off
macro_clock::take $cts_macro_masters

# wide clock gates cloned, and the clones legalized
gate_clone::run $cts_clone_length $cts_clone_parts
detailed_placement

# tree
# With both corners loaded the builder picks its balancing loads from the fast library,
# which has no layout in the database (CTS-0118), so it balances with buffers and wire.
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -dont_use_dummy_load
report_cts -out_file $reports/cts.rpt
repair_clock_nets -max_wire_length $cts_max_wire_length

# macro clock pins on the free tree
detailed_placement
set_propagated_clock [all_clocks]
macro_clock::hang $cts_macro_lead $cts_macro_reach $cts_macro_buffer $cts_macro_stages
global_connect
detailed_placement

# early leaves
clock_balance::delay_leaves clk $cts_balance_window $cts_balance_guard $cts_balance_buffer $cts_balance_rounds

# scan chains by leaf net
scan_reorder::run $scan_chains_clk $scan_chains $reports/scan_chains.txt
estimate_parasitics -placement

# constraints after the tree
# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $reports/cts_timing.txt "after the tree"
clock_summary $reports/cts_timing.txt clk
clock_summary $reports/cts_timing.txt pclk

# repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/cts_check.rpt} message]} {
    utl::error FLW 204 "placement is not legal: $message"
}

# reports
estimate_parasitics -placement
timing_summary $reports/cts_timing.txt "after repair"
clock_summary $reports/cts_timing.txt clk
clock_summary $reports/cts_timing.txt pclk
port_register_summary $reports/cts_timing.txt clk $cts_port_skew
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

write_db $build/4_cts.odb
