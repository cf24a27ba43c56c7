source [file join [file dirname [info script]] common.tcl]

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build/6_final.spef"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# timing model of one corner
# Each corner is written in a session of its own, because with several corners loaded
# write_timing_model gives every model the slow corner's clock-to-output. The driving
# cell on the inputs is left out, since the model would count it into every arc.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    set corners [list $corner]
    set lib_files($corner) [concat [stdcell_libs $corner] $macro_libs]
    read_libraries
    read_db $database
    read_spef $spef

    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints $sdc_func
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    exit
}

# constraints of one mode, with the port budgets of this layout's clock arrival
# STA cannot drop constraints once read, so each mode has a session of its own.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    read_libraries
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints [set sdc_$mode]
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/${design}_$mode.sdc
    exit
}

# abstract, netlist, parasitics and layout
read_libraries
read_db $database
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
file copy -force $spef $views/$design.spef
file copy -force [file rootname $database].gds $views/$design.gds

# pin order along each edge, west and east from south, north and south from west
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] $x $y]
        }
    }
}
set units [$block getDbUnitsPerMicron]
set channel [open $views/${design}_pins.csv w]
puts $channel "edge,order,port,direction,layer,x_um,y_um"
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $channel [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr order
    }
}
close $channel
