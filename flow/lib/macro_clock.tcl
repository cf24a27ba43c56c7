# Macro clock pins are taken off before the tree is built and hung on its free part after,
# because the tree builder would otherwise put the SRAMs on a tree of their own, clocked
# well apart from the registers.

namespace eval macro_clock {
    variable taken_pins {}
    variable macros {}
    variable candidates {}
    variable targets {}
}

# the clock port behind a net, if only buffers lie between
proc macro_clock::port_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# the clock pins of the given macros, taken off their nets
proc macro_clock::take {masters} {
    variable taken_pins
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend taken_pins [list $iterm [port_of [$iterm getNet]]]
            }
        }
    }
    foreach entry $taken_pins {
        [lindex $entry 0] disconnect
    }
    utl::info FLW 200 "[llength $taken_pins] macro clock pins taken off the clock"
}

# arrivals at the slow corner of pins {name pin}, on any of the clocks
proc macro_clock::arrivals {pins clocks} {
    global corners
    set found {}
    foreach clock [lsort -unique $clocks] {
        set found [dict merge $found [dict get [clock_arrivals $clock $pins] [lindex $corners 0]]]
    }
    return $found
}

# The candidate nearest (x, y) when delay is empty, else the one within reach whose arrival
# plus delay comes closest to the target. Taken candidates are skipped, so that a net feeds
# one macro at most and no branch of the tree is slowed by several.
proc macro_clock::choose {port x y delay arrivals taken reach} {
    variable candidates
    variable targets
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_score 0
    dict for {name entry} $candidates {
        lassign $entry pin net candidate_port location
        if {$candidate_port ne $port || $name in $taken} continue
        set away [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
        if {$delay eq ""} {
            set score $away
        } elseif {$away > $reach} {
            continue
        } else {
            set score [expr {abs([dict get $arrivals $name] + $delay - [dict get $targets $port])}]
        }
        if {$best eq "" || $score < $best_score} {
            set best $name
            set best_score $score
        }
    }
    return $best
}

proc macro_clock::feed {name candidate} {
    variable macros
    variable candidates
    set input [[dict get $macros $name buffer] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $candidates $candidate] 1]
    dict set macros $name feed $candidate
}

proc macro_clock::macro_arrivals {} {
    variable macros
    set pins {}
    dict for {name macro} $macros {
        dict set pins $name [dict get $macro pin]
    }
    return [arrivals $pins [lmap macro [dict values $macros] { dict get $macro port }]]
}

# Each macro gets a chain of buffers at its clock pins, fed from a net of the free tree
# (only buffers between it and the clock port, never a gated branch) within reach (um).
# The net is chosen so that the macro lands lead (ps) before the registers' mean arrival
# at the slow corner. A first choice by distance measures the chain's delay. Each of three
# rounds then moves the macros still more than 5 ps off their target to a net not tried
# before, and at the end each macro takes the best net it has seen, one macro a net.
proc macro_clock::hang {lead reach buffer stages} {
    variable taken_pins
    variable macros
    variable candidates
    variable targets
    set block [ord::get_db_block]

    # targets by clock port
    estimate_parasitics -placement
    foreach entry $taken_pins {
        lassign $entry iterm port
        set name [[$iterm getInst] getName]
        dict set macros $name port $port
        # dict lappend would append to the macro's own entry, not to its iterms, and a
        # state macro's second clock pin (wclk) was left unconnected that way
        set pins [expr {[dict exists $macros $name iterms] ? [dict get $macros $name iterms] : {}}]
        dict set macros $name iterms [concat $pins [list $iterm]]
        if {![dict exists $targets $port]} {
            set times [dict values [arrivals [clock_sinks $port] $port]]
            dict set targets $port [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead * 1e-12}]
        }
    }

    # free nets
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set port [port_of $net]
        if {![dict exists $targets $port]} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        dict set candidates [get_full_name $pin] [list $pin $net $port [[$driver getInst] getLocation]]
    }
    utl::info FLW 201 "[dict size $candidates] free clock nets can feed a macro"
    set feeds {}
    dict for {name entry} $candidates {
        dict set feeds $name [lindex $entry 0]
    }
    set feed_ports [lmap entry [dict values $candidates] { lindex $entry 2 }]

    # first choice by distance
    set master [[ord::get_db] findMaster $buffer]
    set taken {}
    dict for {name macro} $macros {
        set iterms [dict get $macro iterms]
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set candidate [choose [dict get $macro port] $x $y "" {} $taken $reach]
        if {$candidate eq ""} {
            utl::error FLW 202 "no free clock net for macro $name"
        }
        lappend taken $candidate
        set net [lindex [dict get $candidates $candidate] 1]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [odb::dbInst_create $block $master clkbuf_macro_${stage}_$name]
            set output [odb::dbNet_create $block clknet_macro_${stage}_$name]
            $output setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            if {$stage == 0} {
                dict set macros $name buffer $inst
            }
            set net $output
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        dict set macros $name feed $candidate
        dict set macros $name pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
    }

    # rounds by arrival
    set seen {}
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set feed_arrivals [arrivals $feeds $feed_ports]
        set macro_times [macro_arrivals]
        dict for {name macro} $macros {
            set miss [expr {abs([dict get $macro_times $name] - [dict get $targets [dict get $macro port]])}]
            dict lappend seen $name [list $miss [dict get $macro feed]]
        }
        if {$round == 3} break
        dict for {name macro} $macros {
            if {[tcl::mathfunc::min {*}[lmap tried [dict get $seen $name] { lindex $tried 0 }]] < 5e-12} continue
            set delay [expr {[dict get $macro_times $name] - [dict get $feed_arrivals [dict get $macro feed]]}]
            lassign [[lindex [dict get $macro iterms] 0] getAvgXY] found x y
            set taken [lmap tried [dict get $seen $name] { lindex $tried 1 }]
            dict for {other other_macro} $macros {
                lappend taken [dict get $other_macro feed]
            }
            set candidate [choose [dict get $macro port] $x $y $delay $feed_arrivals $taken $reach]
            if {$candidate ne ""} {
                feed $name $candidate
            }
        }
    }

    # best nets, the closest misses served first
    set ranked {}
    dict for {name tries} $seen {
        foreach tried $tries {
            lappend ranked [list {*}$tried $name]
        }
    }
    set placed {}
    set used {}
    foreach choice [lsort -real -index 0 $ranked] {
        lassign $choice miss candidate name
        if {[dict exists $placed $name] || $candidate in $used} continue
        feed $name $candidate
        dict set placed $name 1
        lappend used $candidate
    }

    estimate_parasitics -placement
    set macro_times [macro_arrivals]
    dict for {name macro} $macros {
        utl::info FLW 203 [format "%s fed from %s, %.1f ps at the slow corner against a target of %.1f ps" \
            $name [dict get $macro feed] [expr {[dict get $macro_times $name] * 1e12}] \
            [expr {[dict get $targets [dict get $macro port]] * 1e12}]]
    }
}
