source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/3_1_place_gp.odb
set block [ord::get_db_block]

# The chains change the netlist through odb alone, so they are stitched before STA
# builds its graph in this session.
source [file join [file dirname [info script]] scan_stitch.tcl]

read_constraints $sdc_func
set_parasitics
set_dont_use $dont_use

# scan_en live, as in global placement
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $reports/place_check.rpt} message]} {
    utl::error FLW 160 "placement is not legal: $message"
}

# macros inside the core, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 161 "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        utl::error FLW 162 "macro [$inst getName] is not fixed in place"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set with [$other getBBox]
        if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
            utl::error FLW 163 "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    utl::error FLW 164 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/place_grid_$net.rpt
}

# constraints
estimate_parasitics -placement
if {![check_setup -verbose > $reports/place_check_setup.rpt]} {
    utl::error FLW 165 "check_setup: see $reports/place_check_setup.rpt"
}

# timing at the slow corner
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fast_cells
    }
}
set setup_wns [expr {[sta::worst_slack_scene SS max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd SS max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene FF min] * 1e12}]
set summary [list \
    [format "setup SS: wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns] \
    [format "hold FF: wns %.1f ps (before the clock tree)" $hold_wns] \
    [format "cells %d, SLVT %.1f%%, utilization %.2f%%" $cells [expr {100.0 * $fast_cells / $cells}] [expr {100.0 * [rsz::utilization]}]]]
set file [open $reports/place_timing.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
report_checks -scenes SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths_ss.rpt
report_checks -scenes SS -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_ends_ss.rpt
report_check_types -scenes SS -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/3_place.odb
