# The tree builder balances gated branches against free ones only coarsely, and leaves
# some gated groups (walker summaries, counters) up to 90 ps ahead of the latest
# registers. Leaf nets whose earliest sink lands more than a window ahead of the clock's
# latest sink at the slow corner get a buffer ahead of their driver, in rounds. A leaf
# whose own latest sink is within guard of the clock's latest is left alone.

namespace eval clock_balance {
    variable count 0
}

# the clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_balance::input_of {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_balance::delay_leaves {clock window guard buffer rounds} {
    global corners
    variable count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set slow [lindex $corners 0]

    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set sinks [clock_sinks $clock]
        set arrivals [dict get [clock_arrivals $clock $sinks] $slow]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set floor [expr {$latest - $window * 1e-12}]

        # earliest and latest sink of each leaf net
        set leaves {}
        dict for {name time} $arrivals {
            set net [[lindex [sta::sta_to_db_pin [dict get $sinks $name]] 0] getNet]
            set key [$net getName]
            if {![dict exists $leaves $key]} {
                dict set leaves $key [list $net $time $time]
            }
            lassign [dict get $leaves $key] net first last
            dict set leaves $key [list $net [expr {min($first, $time)}] [expr {max($last, $time)}]]
        }

        set delayed 0
        dict for {key leaf} $leaves {
            lassign $leaf net first last
            if {$first >= $floor || $last > $latest - $guard * 1e-12} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set input [input_of [$driver getInst]]
            if {$input eq "NULL"} continue
            set feed [$input getNet]
            # names stay unique across stages, since an earlier stage may have used some
            while {[$block findInst clkbuf_balance_[incr count]] ne "NULL" || [$block findNet clknet_balance_$count] ne "NULL"} {}
            set inst [odb::dbInst_create $block $master clkbuf_balance_$count]
            set output [odb::dbNet_create $block clknet_balance_$count]
            $output setSigType CLOCK
            [$inst findITerm A] connect $feed
            [$inst findITerm Y] connect $output
            $input disconnect
            $input connect $output
            $inst setLocation {*}[[$driver getInst] getLocation]
            $inst setPlacementStatus PLACED
            incr delayed
        }
        utl::info FLW 220 [format "round %d: %d leaf nets delayed, latest sink %.1f ps at %s" \
            $round $delayed [expr {$latest * 1e12}] $slow]
        if {$delayed == 0} break
        global_connect
        detailed_placement
    }
    estimate_parasitics -placement
}

# A footprint-only balance for a routed block: every cell of the tree whose sinks all lie
# early takes the slower flavour of the same cell, which has the same layout, so that no
# wire changes. A cell qualifies while its earliest sink is more than window (ps) ahead of
# the clock's latest and its latest sink more than guard ahead of it, in rounds.
# the tree cells from a sink's driver up to the clock port
proc clock_balance::cells_above {pin} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend cells [$driver getInst]
        set input [input_of [$driver getInst]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

proc clock_balance::slow_early_cells {clock window guard rounds from to} {
    global corners
    set slow [lindex $corners 0]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set sinks [clock_sinks $clock]
        set arrivals [dict get [clock_arrivals $clock $sinks] $slow]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set floor [expr {$latest - $window * 1e-12}]
        set ceiling [expr {$latest - $guard * 1e-12}]

        # earliest and latest sink below every cell of the tree
        set paths {}
        set below {}
        dict for {name time} $arrivals {
            set path [cells_above [dict get $sinks $name]]
            dict set paths $name $path
            foreach inst $path {
                set key [$inst getName]
                if {[dict exists $below $key]} {
                    lassign [dict get $below $key] first last
                    dict set below $key [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
                } else {
                    dict set below $key [list $time $time]
                }
            }
        }

        # the lowest cell on each sink's path that qualifies, one stage a round
        set chosen {}
        dict for {name path} $paths {
            foreach inst $path {
                lassign [dict get $below [$inst getName]] first last
                if {$first >= $floor || $last >= $ceiling} break
                set master [[$inst getMaster] getName]
                if {![string match *$from $master]} continue
                set other [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
                if {$other ne "NULL"} {
                    dict set chosen [$inst getName] [list $inst $other]
                    break
                }
            }
        }
        # through the resizer, which keeps its own view of every instance's cell
        set changed [dict size $chosen]
        dict for {key entry} $chosen {
            lassign $entry inst other
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$other getName]] 0]
        }
        utl::info FLW 222 [format "round %d: %d tree cells to the slower flavour, latest sink %.1f ps at %s" \
            $round $changed [expr {$latest * 1e12}] $slow]
        incr swapped $changed
        if {$changed == 0} break
    }
    return $swapped
}
