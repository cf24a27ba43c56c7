source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
file delete $reports/eco_timing.txt

# extracted timing of the routed design
extract_spef $build/5_route.spef
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
timing_summary $reports/eco_timing.txt "routed, extracted"

proc worst {side} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set worst [expr {min($worst, [sta::worst_slack_scene $corner $side] * 1e12)}]
    }
    return $worst
}

proc skew {clock} {
    global corners
    set worst 0
    dict for {corner pins} [clock_arrivals $clock [clock_sinks $clock]] {
        set times [dict values $pins]
        set worst [expr {max($worst, ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12)}]
    }
    return $worst
}
set clock_skew [skew clk]
puts [format "eco: clk skew %.1f ps on the extracted wires" $clock_skew]

# Routed misses are repaired in place. New and moved cells lose the wires of their nets,
# which are then routed again, and every other wire stays as it is.
if {[worst max] < $eco_setup_margin || [worst min] < $eco_hold_margin || $clock_skew > $eco_skew_limit} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.2
    remove_fillers
    global_route -start_incremental

    # early leaves, timed on the extracted wires
    if {$clock_skew > $eco_skew_limit} {
        clock_balance::delay_leaves clk $eco_skew_window $cts_balance_guard $cts_balance_buffer 1 {}
    }
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 221 "nets are left unrouted after the eco"
    }

    place_fillers
    if {[catch {check_placement -verbose -report_file_name $reports/eco_check.rpt} message]} {
        utl::error FLW 222 "placement is not legal after the eco: $message"
    }
} else {
    puts "eco: routed timing meets the margins, nothing to repair"
}

write_db $build/5_eco.odb
