source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func

source [file join [file dirname [info script]] scan_replace.tcl]

# outline
# The die is aspect_ratio:1 with the long edges north and south, and the core keeps
# core_margin from it on every side. The core was sized at the RTL freeze, so that the
# cells and macros after scan replacement filled the utilization target, and is kept
# at that size in sites and rows since, because the outline is part of the frozen limits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $dbu}]
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# macros and pins by data flow
source $::env(FLOW_BLOCK_DIR)/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set utilization_found [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set file [open $reports/floorplan.txt w]
puts $file [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $file [format "core %.3f x %.3f um" $core_width $core_height]
puts $file [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area $utilization_found]
close $file
utl::info FLW 120 [format "die %.3f x %.3f um, utilization %.2f%%" $die_width $die_height $utilization_found]

write_db $build/2_1_floorplan.odb
