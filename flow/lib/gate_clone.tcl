# Clock gates whose registers spread wide are cloned before the tree is built. The tree
# builder stops a gated branch at 15 sinks a leaf wherever they stand, and the registers
# of one tracker entry spread over about 110 x 80 um, so that one leaf buffer reached
# registers up to 110 um apart and their clock slew at TT read up to 116.5 ps against
# 60 ps (run route-48-h). Each gate whose registers' box is longer than the limit
# (half-perimeter) gets one clone of the same cell, on the same inputs, for each further
# share of the limit, up to a number of parts. The registers are shared out by location,
# and each gate stands at the centre of its share, so that the builder draws a small
# branch for each share and balances it as it balances any gated branch.

namespace eval gate_clone {}

proc gate_clone::centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point - px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# points as {object x y}, shared into parts: equal counts along the longer side, then a
# few rounds of assignment to the nearest centre
proc gate_clone::share {points parts} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set count [llength $sorted]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
    for {set round 0} {$round < 5} {incr round} {
        set centres [lmap group $groups { centre $group }]
        set next [lrepeat $parts {}]
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_distance 1e30
            for {set part 0} {$part < $parts} {incr part} {
                lassign [lindex $centres $part] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $part
                    set best_distance $distance
                }
            }
            lset next $best [concat [lindex $next $best] [list $point]]
        }
        if {[lsearch -exact $next {}] >= 0} break
        set groups $next
    }
    return $groups
}

proc gate_clone::run {limit max_parts} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set cloned 0
    set added 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue

        # gates that drive registers only
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[regexp {^(DFF|SDF)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set box [$load getBBox]
                lappend sinks [list $iterm [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] \
                    [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]]
            } else {
                incr other
            }
        }
        if {$other || [llength $sinks] < 8} continue
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set parts [expr {min($max_parts, [llength $sinks], int(ceil($length / $limit)))}]
        if {$parts < 2} continue

        set part 0
        foreach group [share $sinks $parts] {
            if {$part == 0} {
                set clone $gate
            } else {
                set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
                foreach iterm [$gate getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin ne "GCLK" && [$iterm getNet] ne "NULL"} {
                        [$clone findITerm $pin] connect [$iterm getNet]
                    }
                }
                set clone_net [odb::dbNet_create $block "[$net getName]_clone$part"]
                $clone_net setSigType CLOCK
                [$clone findITerm GCLK] connect $clone_net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $clone_net
                }
                incr added
            }
            lassign [centre $group] cx cy
            set master [$clone getMaster]
            $clone setLocation [expr {round($cx * $unit - [$master getWidth] / 2)}] \
                [expr {round($cy * $unit - [$master getHeight] / 2)}]
            $clone setPlacementStatus PLACED
            incr part
        }
        incr cloned
    }
    utl::info FLW 171 "$cloned clock gates wider than $limit um cloned, $added clones added"
}
