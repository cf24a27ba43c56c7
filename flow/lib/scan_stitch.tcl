# Chains are stitched by location after global placement. Each flop's domain is the
# clock port behind its clock pin, traced back through clock gates and buffers.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set source NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set source [$iterm getNet]
                break
            }
        }
        set net $source
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x [expr {$y / $row_height}]]
}
foreach port [dict keys $domains] {
    if {$port ni {clk pclk}} {
        utl::error FLW 150 "[llength [dict get $domains $port]] scan flops are clocked from '$port', not from clk or pclk"
    }
}

# rows are walked in a serpentine, east on even rows and west on odd ones
proc serpentine {flops direction} {
    set ordered {}
    foreach flop $flops {
        lassign $flop inst x row
        lappend ordered [list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $flop 0 }]
}

# Chains 0 to 10 take equal shares of the core flops in strips from west to east.
# Each runs north through the west half of its strip and back south through the
# east half, so that it starts and ends at its pins on the south edge.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / $scan_chains_clk}] [expr {($chain + 1) * $count / $scan_chains_clk - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] -1]]
}
lappend chains [serpentine [dict get $domains pclk] 1]

# A chain must not end on a synchronizer's first stage, whose output would then leave
# the block: the last flop that is no first stage moves to the end.
set chains [lmap flops $chains {
    set last [llength $flops]
    while {[incr last -1] >= 0 && [string match *stage_first* [[lindex $flops $last] getName]]} {}
    if {$last < 0} {
        utl::error FLW 151 "a scan chain holds only synchronizer first stages"
    }
    concat [lreplace $flops $last $last] [list [lindex $flops $last]]
}]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A port buffer, where buffer_ports put one, stays between the chain and its port.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set report {}
set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # the port's old driver was a tie, perhaps behind a port buffer
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    set driver [driver_of $old]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        # A tied port gets no buffer from buffer_ports, so the chain's port gets its own,
        # at the pin, as every other output port has one.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
        set net [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
        $bterm disconnect
        $bterm connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $previous
        set pin [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    while {$old ne "NULL" && [llength [loads_of $old]] == 0 && [llength [$old getBTerms]] == 0} {
        set driver [driver_of $old]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $next
    }

    lappend report [format "chain %2d  %-5s %5d flops  first %s  last %s" $chain \
        [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
set file [open $reports/scan_chains.txt w]
puts $file [join $report \n]
close $file
utl::info FLW 152 "[llength $chains] scan chains stitched"
