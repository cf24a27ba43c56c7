set flow_lib [file normalize [file dirname [info script]]]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl
source $::env(FLOW_BLOCK_DIR)/wb_limit.tcl
source $::env(ECO_PATCH)

read_libraries
read_db $build/5_start.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use
file delete $reports/eco_patch.txt $reports/eco_timing.txt

# connections of every net, to find the wires that the change leaves stale
proc connections {} {
    set result {}
    foreach net [$::block getNets] {
        dict set result [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $result
}
set connections_before [connections]

# the routing setup of the global route stage
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

proc note {line} {
    set channel [open $::reports/eco_patch.txt a]
    puts $channel $line
    close $channel
}

# Fillers give way to the new cells and are placed again after routing. Every cell of
# the start database is locked, so that only new cells are placed.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 301 "no master $name"
    }
    return $found
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 302 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# an input port's loads sit behind its port buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 303 "no port $name"
    }
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set ties {}
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 304 "no net $name in the routed database"
            }
            return $net
        }
        new_net { return [new_net $name] }
        port { return [port_net $name] }
        flop - inst { return [pin_net $name $pin] }
        new_flop { return [new_net "${name}_q"] }
        tie {
            if {![dict exists $::ties $name]} {
                set cell [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
                set inst [odb::dbInst_create $::block [master $cell] "wb_limit_tie_$name"]
                set net [odb::dbNet_create $::block "wb_limit_tie_${name}_net"]
                [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
                dict set ::ties $name $net
            }
            return [dict get $::ties $name]
        }
    }
    utl::error FLW 305 "unknown reference $reference"
}

# new cells
set added {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [master $master_name] $name]
    lappend added $inst
}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set inst [$block findInst $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
    }
}

# new registers, as scan flops
# Each is clocked from the leaf net and fed by the scan enable net of the nearest
# register on the same clock root, once it is placed.
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name master_name d qn clock
    regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> base flavour
    set inst [odb::dbInst_create $block [master [dict get $scan_flops $base]_ASAP7_75t_$flavour] $name]
    [$inst findITerm D] connect [resolve $d]
    [$inst findITerm QN] connect [resolve $qn]
    lappend added $inst
    lappend new_flops [list $inst $clock]
}

# changed endpoints
set touched {}
foreach rewire $patch_rewires {
    lassign $rewire where reference
    lassign $where kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set driver NULL
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            utl::error FLW 306 "output $name has no port buffer"
        }
        set iterm [$driver findITerm A]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $reference]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
    }
}
note "cells added by the patch: [llength $added], endpoints rewired: [llength $patch_rewires]"

# dead gates
# A logic cell whose outputs drive nothing is removed, then the drivers of its inputs
# are tried in turn. Registers, clock gates, macros and clock nets are left alone.
set removed {}
while {[llength $touched]} {
    set net [$block findNet [lindex $touched 0]]
    set touched [lrange $touched 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fake|TIE)} $master] || [$net getSigType] eq "CLOCK"} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set busy 1 }
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend touched {*}$inputs
}
foreach name $patch_removed_flops {
    utl::error FLW 307 "the patch removes register $name, which this stage does not do"
}
note "cells removed as dead: [llength $removed]"
set channel [open $build/eco_removed.txt w]
puts $channel [join $removed \n]
close $channel

# placement
# Each new cell starts at the mean of the cells it connects to, in a few rounds so
# that chains of new cells settle between their ends, and is then legalized.
proc neighbours_mean {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] && ![dict exists $::placed_new [$cell getName]]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed_new {}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set mean [neighbours_mean $inst]
        if {![llength $mean]} continue
        lassign $mean x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        dict set placed_new [$inst getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus PLACED
    }
}
foreach name [dict keys $ties] {
    set inst [$block findInst wb_limit_tie_$name]
    set mean [neighbours_mean $inst]
    if {[llength $mean]} {
        $inst setLocation {*}[lmap value $mean { expr {int($value)}}]
    }
}
detailed_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# clock and scan enable of the new registers
proc clock_root {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    dict lappend registers [clock_root $clock] $inst
}

proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best NULL
    set distance 1e18
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    return $best
}

foreach entry $new_flops {
    lassign $entry inst clock
    lassign $clock kind name pin
    if {![dict exists $registers $name]} {
        utl::error FLW 308 "no register of the routed design is clocked from $name"
    }
    set neighbour [nearest $inst [dict get $registers $name]]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    note "register [$inst getName]: clock and scan enable from [$neighbour getName]"
}

# scan
# Each new register follows its nearest neighbour on the same leaf net, on a chain that
# stays within two flops of the longest chain before the change.
set chain_of {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [scan_reorder::trace $block "scan_in\[$chain\]"] flops
    foreach flop $flops {
        dict set chain_of [$flop getName] $chain
    }
    lappend lengths [llength $flops]
}
set longest [tcl::mathfunc::max {*}$lengths]
# the nearest flop with room on a chain of the register's clock, whose chain goes on
proc chain_place {inst others} {
    set on_pclk [expr {[clock_root [[$inst findITerm CLK] getNet]] eq "pclk"}]
    lassign [$inst getLocation] x y
    set ranked {}
    foreach other $others {
        if {$other eq $inst || ![dict exists $::chain_of [$other getName]]} continue
        set chain [dict get $::chain_of [$other getName]]
        if {[lindex $::lengths $chain] >= $::longest + 2 || ($chain >= $::scan_chains_clk) != $on_pclk} continue
        lassign [$other getLocation] ox oy
        lappend ranked [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
    }
    foreach candidate [lsort -integer -index 1 $ranked] {
        set other [lindex $candidate 0]
        if {[lindex [scan_reorder::next_flop [[$other findITerm QN] getNet]] 0] ne "NULL"} {
            return $other
        }
    }
    return NULL
}

# flops on the same leaf net first, else the nearest on the same clock
set chained [lmap name [dict keys $chain_of] { $block findInst $name }]
foreach entry $new_flops {
    lassign $entry inst clock
    set leaf [[$inst findITerm CLK] getNet]
    set before [chain_place $inst [lmap iterm [$leaf getITerms] { $iterm getInst }]]
    if {$before eq "NULL"} {
        set before [chain_place $inst $chained]
    }
    if {$before eq "NULL"} {
        utl::error FLW 309 "no chain place for [$inst getName]"
    }
    lassign [scan_reorder::next_flop [[$before findITerm QN] getNet]] successor
    set input [$successor findITerm SI]
    set net [$input getNet]
    $input disconnect
    $input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $net
    set chain [dict get $chain_of [$before getName]]
    dict set chain_of [$inst getName] $chain
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    note "register [$inst getName]: chain $chain after [$before getName]"
}

# chains as they now stand
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [scan_reorder::trace $block "scan_in\[$chain\]"] flops
    lappend lines [format "chain %2d  %-5s %5d flops  first %s  last %s" $chain \
        [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set channel [open $reports/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel
note "longest chain: $longest flops before, [tcl::mathfunc::max {*}$lengths] after"

global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# repair
# Nets of the start database keep the extracted parasitics of the kit update's
# sign-off, and only new and rewired nets are estimated from placement. With
# placement estimates alone, untouched paths read up to 56 ps worse than extracted.
# read_spef drops every parasitic loaded before it, so the two are merged into one
# file a corner: run wb-limit-a read its start SPEF over the estimates, timed new
# nets with pin capacitance only (1.0 fF for 10.7 fF routed) and rewired nets
# without their new loads, and lost 190 ps at SS on a state macro's write data
# between this stage and routing.
# Hold is repaired to a margin below the start database's own worst hold, so that
# only new paths get buffers.
set_parasitics
set_wire_rc -clock -layer $cts_wire_layer
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
proc patch_parasitics {} {
    estimate_parasitics -placement -spef_file $::build/eco_estimate.spef
    foreach corner $::corners {
        set estimate $::build/eco_estimate_$corner.spef
        set merged $::build/eco_parasitics_$corner.spef
        note [exec python3 [file join $::flow_lib spef_merge.py] $::env(ECO_SPEF) $estimate $merged]
        read_spef -corner $corner $merged
        file delete $estimate $merged
    }
}
patch_parasitics
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
timing_summary $reports/eco_timing.txt "patched, placed"
write_db $build/5_1_patched.odb

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}
global_route -start_incremental

# Copied gates can load a start register's output that had a few loads before: run
# wb-limit-a read slews up to 785 ps on 82 pins and 64 fF on one register output at
# sign-off. Slew and capacitance are repaired with the global route stage's margins.
# The resizer may change only new cells, the nets whose connections changed and the
# start cells on them, so that untouched paths keep their routed layout; every other
# net and start cell is held for it. A held cell on a changed net stops repair_design
# (RSZ-3006). Setup is repaired to a margin for what placement estimates miss on the
# new nets.
set unchanged_nets {}
set changed_pins {}
dict for {name pins} [connections] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} {
        lappend unchanged_nets $net
    } else {
        foreach pin $pins {
            dict set changed_pins [lindex [split $pin /] 0] 1
        }
    }
}
set unchanged_names {}
foreach net $unchanged_nets {
    dict set unchanged_names [$net getName] 1
}
set held_cells {}
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $changed_pins $name]} {
        lappend held_cells $inst
    }
}
proc hold_start {flag} {
    foreach inst $::held_cells {
        $inst setDoNotTouch $flag
    }
    foreach net $::unchanged_nets {
        $net setDoNotTouch $flag
    }
}
# A start cell may change flavour, which keeps its layout, but not its size: a start
# cell that the first setup pass resized is set back, and the later passes keep every
# cell's footprint.
proc set_back_start_sizes {} {
    set reverted 0
    dict for {name master} $::masters_before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] eq $master || ![dict exists $::start_status $name]} continue
        if {[[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            incr reverted
        }
    }
    note "start cells resized by the repair and set back: $reverted"
}
hold_start 1
note "held for the resizer: [llength $unchanged_nets] nets and [llength $held_cells] start cells"
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffer_removal -skip_last_gasp -verbose
set_back_start_sizes
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffer_removal -skip_last_gasp -match_cell_footprint -verbose
repair_timing -hold -hold_margin $eco_patch_hold_margin -setup_margin $eco_patch_setup_margin -match_cell_footprint -verbose
set_back_start_sizes
hold_start 0

# The resizer leaves some hold misses it will not touch (RSZ-0064), among them the new
# registers' scan inputs, and legalization moves its buffers, which can open others.
# Each round legalizes and times the new cells with their global routes, and gives
# every endpoint on a changed net still under the margin a buffer of its own before the
# pin. Untouched endpoints under the margin are many, so the search reads 5,000.
set hold_buffers 0
for {set round 0} {1} {incr round} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
    patch_parasitics
    # a later search frees the path ends, so only their pins are kept
    set hold_pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui [expr {$eco_patch_hold_margin * 1e-12}]]] {
        set pin [$end pin]
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [dict exists $unchanged_names [$net getName]]} continue
        lappend hold_pins $pin
    }
    set ends {}
    set short {}
    foreach pin $hold_pins {
        set setup [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
        if {$setup ne "" && [get_property $setup slack] < $eco_patch_hold_setup_room} {
            lappend short [get_full_name $pin]
        } else {
            lappend ends $pin
        }
    }
    note "hold round $round: [expr {[llength $ends] + [llength $short]}] endpoints on changed nets under the margin,\
        [llength $short] of them without the setup room for a buffer: $short"
    if {![llength $ends] || $round == 8} break
    global_route -start_incremental
    foreach pin $ends {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $eco_patch_hold_buffer -load_pins [list $pin] -location \
            [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name wb_limit_hold_$hold_buffers -net_name wb_limit_hold_net_$hold_buffers
        incr hold_buffers
    }
}
note "hold buffers on single pins: $hold_buffers"
timing_summary $reports/eco_timing.txt "patched, placed, after repair"
clock_summary $reports/eco_timing.txt clk

# wires
# Detailed routing stopped with DRT-1231 on an untouched scan enable pin when only the
# changed nets were unrouted, because the router gives access points only to the pins
# of nets it must route and then rips up others near the new cells. Every wire is
# therefore routed again from the global route, which the database keeps.
set changed 0
dict for {name pins} [connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        incr changed
    }
}
note "nets whose connections changed: $changed"
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "nets to route: $rerouted"
note "cells after the patch: [llength [$block getInsts]]"

if {[catch {check_placement -verbose -report_file_name $reports/eco_patch_check.rpt} message]} {
    utl::error FLW 310 "placement is not legal after the patch: $message"
}

# what the sign-off's frozen check must let through: the cells that the sweep removed,
# and the new registers, which are new sinks of the clock tree
set names [concat $removed [lmap entry $new_flops { [lindex $entry 0] getName }]]
set channel [open $build/frozen.toml w]
puts $channel "# written by flow/lib/eco_functional.tcl"
puts $channel "\[frozen\]"
puts $channel "start = \"$::env(ECO_START)\""
puts $channel "keep = \[\"ports\", \"clock_tree\", \"placement\", \"pins\", \"pin_order\", \"outline\"\]"
puts $channel "except = \["
foreach name $names {
    puts $channel "    \"[string map {\\ \\\\} $name]\","
}
puts $channel "\]"
puts $channel "reason = \"the writeback limit is a functional change: the sweep removed [llength $removed] cells that the\
    new logic left without loads, and [llength $new_flops] new registers joined the clock tree's leaf nets; no other cell,\
    macro or pin moved\""
close $channel
write_db $build/5_1_grt.odb
