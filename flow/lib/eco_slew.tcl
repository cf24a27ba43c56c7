source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
file delete $reports/eco_slew.txt

# the repair stage's swaps, in this session only
set channel [open $build/eco_swaps.txt]
set swaps {}
foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
        dict set swaps {*}$line
    }
}
close $channel
dict for {name master} $swaps {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# The swaps change no wire, so the repair stage's parasitics still hold.
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_max_transition [expr {$eco_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]

# slew: drivers of the nets with a pin over the margin to the faster flavour
# The raised wire capacitance of the kit update takes a few long nets over the slew
# limit at SS. The faster flavour has the same layout, so no wire changes.
proc slew_violators {{round last}} {
    set file [file join $::reports eco_slew_violators_$round.rpt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set pins [slew_violators $round]
    set cells {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master]} continue
            set faster [string range $master 0 end-1]SL
            if {[[ord::get_db] findMaster $faster] ne "NULL"} {
                dict set cells [$inst getName] $faster
            }
        }
    }
    dict for {name faster} $cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
        dict set swaps $name $faster
    }
    utl::info FLW 240 "round $round: [llength $pins] pins over their slew limit, [dict size $cells] drivers to the faster flavour"
    incr swapped [dict size $cells]
    if {![dict size $cells]} break
}
if {[llength [slew_violators]]} {
    utl::warn FLW 241 "[llength [slew_violators]] pins are still over their slew limit"
}
timing_summary $reports/eco_slew.txt "after the slew swaps"

set channel [open $build/eco_swaps.txt w]
dict for {name master} $swaps {
    puts $channel [list $name $master]
}
close $channel
utl::info FLW 242 "$swapped slew swaps added, [dict size $swaps] swaps listed in $build/eco_swaps.txt"
