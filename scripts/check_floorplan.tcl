# floorplan and scan targets of the specification
set target_utilization 52.0
set target_aspect 1.25
set target_sides {xbar_ west bank_ east axi_ north fence_ south apb_ south scan_ south}
set target_channel 10.0
set target_chains 12
set target_signal_layers {M2 M7}
set target_supply_layers {M8 M9}

set failures 0
proc verdict {passed name detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-5s %-20s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# the first number in a macro's name is its way or state bank
proc by_index {insts} {
    set indexed {}
    foreach inst $insts {
        regexp {(\d+)} [$inst getName] -> index
        lappend indexed [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $indexed] { lindex $pair 1 }]
}

proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/scc/3_place.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/scc/setup.tcl"}]
set floorplan [file join [file dirname $placed] 2_floorplan.odb]

set crashed [catch {
    source $settings

    # settings
    verdict [expr {abs($utilization - $target_utilization) <= 1.0}] "utilization setting" "$utilization%"
    verdict [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "aspect setting" "$aspect_ratio:1"
    set wrong {}
    dict for {prefix side} $target_sides {
        if {![dict exists $pin_sides $prefix] || [dict get $pin_sides $prefix] ne $side} {
            lappend wrong $prefix
        }
    }
    verdict [expr {![llength $wrong]}] "pin side settings" [expr {[llength $wrong] ? "wrong for $wrong" : $pin_sides}]
    verdict [expr {$signal_layers eq $target_signal_layers && $supply_layers eq $target_supply_layers}] \
        "layer settings" "signals [join $signal_layers -], supplies [join $supply_layers -]"
    verdict [expr {$macro_channel >= $target_channel && $pair_channel >= $target_channel}] \
        "channel settings" "macro $macro_channel um, pair $pair_channel um"
    verdict [expr {$scan_chains == $target_chains}] "chain setting" $scan_chains

    # utilization when the floorplan was made, before placement added cells
    set start [odb::dbDatabase_create]
    odb::read_db $start $floorplan
    set start_block [[$start getChip] getBlock]
    set dbu [$start_block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set start_core [$start_block getCoreArea]
    set start_utilization [expr {100.0 * $area / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
    verdict [expr {abs($start_utilization - $target_utilization) <= 1.0}] "utilization" \
        [format "%.2f%% of the core at floorplan" $start_utilization]

    read_db $placed
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    verdict [expr {abs($width / $height - $target_aspect) <= 0.01 * $target_aspect}] "outline" \
        [format "%.3f x %.3f um, %.4f:1, long edges north and south" $width $height [expr {$width / $height}]]
    verdict [expr {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin] &&
        [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]}] "core" "same as at floorplan"

    # macros
    set tags {}
    set states {}
    set macros {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram7_256x34 { lappend tags $inst }
            fakeregfile_128x64 { lappend states $inst }
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    verdict [expr {[llength $tags] == 8 && [llength $states] == 2 && [llength $macros] == 10}] "macros" \
        "[llength $tags] tag, [llength $states] state, [llength $macros] in all"
    set outside {}
    set close {}
    set edge {}
    set narrowest inf
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        foreach side [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
            if {$side > 0 && [microns $side] < $target_channel} {
                lappend edge [$inst getName]
            }
        }
        foreach other $macros {
            if {[$other getId] <= [$inst getId]} continue
            set with [$other getBBox]
            set gap_x [expr {max([$with xMin] - [$box xMax], [$box xMin] - [$with xMax])}]
            set gap_y [expr {max([$with yMin] - [$box yMax], [$box yMin] - [$with yMax])}]
            set gap [microns [expr {max($gap_x, $gap_y)}]]
            set narrowest [expr {min($narrowest, $gap)}]
            if {$gap < $target_channel} {
                lappend close "[$inst getName]/[$other getName]"
            }
        }
    }
    verdict [expr {![llength $outside]}] "macros in core" [expr {[llength $outside] ? $outside : "all 10"}]
    verdict [expr {![llength $close]}] "macro channels" [format "narrowest %.2f um %s" $narrowest $close]
    verdict [expr {![llength $edge]}] "macro to core edge" [expr {[llength $edge] ? "closer than $target_channel um: $edge" : "flush or $target_channel um and more"}]

    # orientations: way 2p mirrored (MY) west of way 2p+1 (R0), pins facing across the pair channel
    set tags [by_index $tags]
    set wrong {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [lindex $tags [expr {2 * $pair}]]
        set east [lindex $tags [expr {2 * $pair + 1}]]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" ||
            [[$west getBBox] xMax] >= [[$east getBBox] xMin] || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
            lappend wrong "pair $pair ([$west getOrient] [$east getOrient])"
        }
    }
    set array_east 0
    foreach inst $tags {
        set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
    }
    foreach inst $states {
        if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMin] <= $array_east} {
            lappend wrong "state [$inst getName] ([$inst getOrient])"
        }
    }
    verdict [expr {![llength $wrong]}] "macro orientation" [expr {[llength $wrong] ? $wrong : "4 mirrored pairs, state pins facing west"}]

    # ports on their edges and layers
    set wrong {}
    set layers {}
    set level_low [[[[ord::get_db] getTech] findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
    set level_high [[[[ord::get_db] getTech] findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "[$bterm getName] (no pin)"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getRoutingLevel]
        if {$layer < $level_low || $layer > $level_high} {
            lappend layers [$bterm getName]
        }
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
            [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
        dict for {prefix expected} $target_sides {
            if {[string match $prefix* [$bterm getName]] && $side ne $expected} {
                lappend wrong "[$bterm getName] ($side)"
            }
        }
    }
    verdict [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? "[llength $wrong] off: [lrange $wrong 0 9]" : "every prefixed port on its edge"}]
    verdict [expr {![llength $layers]}] "pin layers" [expr {[llength $layers] ? "outside [join $target_signal_layers -]: [lrange $layers 0 9]" : "within [join $target_signal_layers -]"}]
    set low [[[[ord::get_db] getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
    verdict [expr {[list $low $high] eq $target_signal_layers}] "routing layers" "$low-$high"

    # scan: every flop replaced, then the chains traced from each scan_in to its scan_out
    # The flops of the power-on and APB reset synchronizers have an asynchronous clear,
    # which no scan flop of the kit has, so they stay plain. scan_mode bypasses their output.
    set plain 0
    set cleared 0
    set scan {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFASR* $master] && [regexp {^(power_on|apb)_reset} [$inst getName]]} {
            incr cleared
        } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
            incr plain
        } elseif {[string match SDFH* $master]} {
            dict set scan [$inst getId] 0
        }
    }
    verdict [expr {!$plain && $cleared <= 4 && [dict size $scan]}] "scan flops" \
        "[dict size $scan] scan flops, $plain plain flops, $cleared reset synchronizer flops"
    set lengths {}
    set broken {}
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend broken "$chain (no scan_in)"
            continue
        }
        set net [$bterm getNet]
        set length 0
        while 1 {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                lappend broken "$chain ([llength $next] successors after $length flops)"
                break
            }
            lassign [lindex $next 0] kind next
            if {$kind eq "port"} {
                if {[$next getName] ne "scan_out\[$chain\]"} {
                    lappend broken "$chain (ends at [$next getName])"
                }
                break
            }
            set inst [$next getInst]
            if {[dict get $scan [$inst getId]]} {
                lappend broken "$chain (loops at [$inst getName])"
                break
            }
            dict set scan [$inst getId] 1
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "$chain (open after [$inst getName])"
                break
            }
        }
        lappend lengths $length
    }
    set missed [llength [lsearch -all [dict values $scan] 0]]
    verdict [expr {![llength $broken] && !$missed}] "scan chains" \
        "[llength $lengths] chains of [join $lengths { }] flops, $missed flops outside them [lrange $broken 0 5]"
} message]

if {$crashed} {
    puts "FAIL  the check could not run: $message"
    exit 1
}
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
