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

# scan enable
# The scan enable reached the tracker's clock gates and their clones over nets of 57
# loads spread across the tracker, behind a BUFx24. They read 259 ps at global route and
# up to 353 ps at sign-off in run route-48-l, over the 320 ps limit, and the repair below
# does not split a net's loads. The loads of each net of the scan enable's tree are split
# by position into groups of at most scan_enable_fanout, each behind a buffer of its own
# at the group's centre.
proc load_groups {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 $half-1] $limit] [load_groups [lrange $sorted $half end] $limit]]
}

set unit [[ord::get_db_block] getDbUnitsPerMicron]
set nets [list [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]]
set split 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
    if {[llength $loads] <= $scan_enable_fanout} continue
    foreach group [load_groups $loads $scan_enable_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap pin $group { lindex $pin 0 }] \
            -location [list $x $y] -buffer_name scan_enable_split_$split -net_name scan_enable_split_net_$split
        incr split
    }
}
if {$split} {
    global_connect
    detailed_placement
    utl::info FLW 212 "$split buffers split the scan enable's loads"
}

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
report_check_types -max_slew -digits 1 >> $reports/route_timing.txt
clock_summary $reports/route_timing.txt clk

write_db $build/5_1_grt.odb
