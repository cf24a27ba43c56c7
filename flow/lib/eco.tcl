source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
file delete $reports/eco_timing.txt $build/eco_swaps.txt

# Extraction drops the router's patches from the database in memory, so this session
# writes no database: it lists its swaps, and eco_apply.tcl makes them on the routed
# database in a session of its own. Run route-48-g, whose repair stage wrote the
# extracted database, lost the patches and read 14,503 minimum-area markers on M2 at
# sign-off.
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# extracted timing of the routed design
extract_spef $build/5_route.spef
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
timing_summary $reports/eco_timing.txt "routed, extracted"
clock_summary $reports/eco_timing.txt clk

proc worst {side} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set worst [expr {min($worst, [sta::worst_slack_scene $corner $side] * 1e12)}]
    }
    return $worst
}

proc skew {clock} {
    set worst 0
    dict for {corner pins} [clock_arrivals $clock [clock_sinks $clock]] {
        set times [dict values $pins]
        set worst [expr {max($worst, ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12)}]
    }
    return $worst
}

# Routed misses are repaired by swapping cells for another flavour of the same cell,
# which has the same layout, so that no cell moves and no wire changes. An incremental
# global and detailed route of the touched nets left 578,920 router markers at 30% of
# its first pass in run route-48-e and was given up.

# skew: early tree cells to the slower flavour
if {[skew clk] > $eco_skew_limit} {
    clock_balance::slow_early_cells clk $eco_skew_window $eco_skew_guard $eco_skew_rounds _ASAP7_75t_SL _ASAP7_75t_L
}

# setup: data path cells to the faster flavour
# repair_timing with only its flavour move crashed here after the tree's swaps, so the
# cells of every path under the target are swapped directly, in rounds. The first round
# takes the paths that miss, and later rounds those still under the margin. Slack bounds
# are given to the timer in its own unit, which the Liberty files set to picoseconds.
proc paths_under {target} {
    return [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]]
}

proc faster_cells {ends} {
    set cells {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm in {NULL ""}} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG)} $master]} continue
            set faster [string range $master 0 end-1]SL
            if {[[ord::get_db] findMaster $faster] ne "NULL"} {
                dict set cells [$inst getName] $faster
            }
        }
    }
    return $cells
}

proc speed_up_paths {margin rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set target [expr {$round ? $margin : 0}]
        set ends [paths_under $target]
        set cells [faster_cells $ends]
        dict for {name faster} $cells {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
        }
        utl::info FLW 224 "round $round: [llength $ends] endpoints under $target ps, [dict size $cells] cells to the faster flavour"
        if {![dict size $cells] && $target == $margin} break
    }

    # what is left under the margin, and why
    set lines {}
    foreach end [paths_under $margin] {
        set slack [expr {[$end slack] * 1e12}]
        set line [format "%s: slack %.1f ps under the %s ps margin" [get_full_name [$end pin]] $slack $margin]
        if {[dict size [faster_cells [list $end]]]} {
            append line ", with cells left to swap after $rounds rounds"
        } else {
            append line ", with no cell left to swap: every cell on the path is a register, a clock gate, a macro or already of the faster flavour"
        }
        utl::warn FLW 232 $line
        lappend lines $line
    }
    set channel [open $::reports/eco_timing.txt a]
    puts $channel "endpoints under the setup margin after the swaps: [llength $lines]"
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}
if {[worst max] < $eco_setup_margin} {
    speed_up_paths $eco_setup_margin 4
}

timing_summary $reports/eco_timing.txt "after the swaps"
clock_summary $reports/eco_timing.txt clk
if {[worst min] < $eco_hold_margin} {
    utl::warn FLW 223 "hold is under its margin after the swaps, and the stage adds no cells"
}

set swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before [$inst getName]]} {
        utl::error FLW 225 "the repair stage added [$inst getName], and may only swap flavours"
    }
    if {$master ne [dict get $masters_before [$inst getName]]} {
        lappend swaps [list [$inst getName] $master]
    }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
    utl::error FLW 226 "the repair stage removed cells, and may only swap flavours"
}
set channel [open $build/eco_swaps.txt w]
foreach swap $swaps {
    puts $channel $swap
}
close $channel
utl::info FLW 227 "[llength $swaps] flavour swaps listed in $build/eco_swaps.txt"
