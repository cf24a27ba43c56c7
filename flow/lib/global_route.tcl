source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/4_cts.odb
set_parasitics
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
file delete $reports/route_timing.txt

# layers
# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh. Cell pins and the
# followpin straps take much of M2 and the pin escapes much of M3, so both are derated
# harder than the layers above.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# global route
# global_route stops with an error on any overflow that its iterations leave.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $reports/route_timing.txt "global route"

# repair on routed estimates
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
if {[catch {check_placement -verbose -report_file_name $reports/route_check.rpt} message]} {
    utl::error FLW 210 "placement is not legal: $message"
}
estimate_parasitics -global_routing
timing_summary $reports/route_timing.txt "global route, after repair"
clock_summary $reports/route_timing.txt clk

write_db $build/5_1_grt.odb
