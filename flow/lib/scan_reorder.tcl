# Chains are stitched by location before the tree exists, so neighbours on a chain often
# sit on different leaf nets and each shift between them sees the skew of the two leaves.
# Once the tree is built, each chain keeps its flops and its last flop, and the others are
# regrouped so that the flops of one leaf net follow each other, leaves in the order in
# which the chain first reaches them. Hold repair is then left with about one hop a leaf.

namespace eval scan_reorder {}

# the flop whose SI the net reaches, directly or through buffers, and the buffers passed
proc scan_reorder::next_flop {net} {
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net buffers
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list [$iterm getInst] $buffers]
            }
        }
        if {[llength $buffers] >= 24} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
            }
        }
    }
    return [list NULL {}]
}

# flops of a chain in shift order, from the net that its scan_in port drives
proc scan_reorder::trace {block port} {
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set buffers {}
    while {1} {
        lassign [next_flop $net] flop passed
        if {$flop eq "NULL"} break
        if {![llength $flops]} {
            set head [expr {[llength $passed] ? [[[lindex $passed end] findITerm Y] getNet] : $net}]
        }
        lappend flops $flop
        lappend buffers {*}$passed
        set net [[$flop findITerm QN] getNet]
    }
    return [list $flops $head $buffers]
}

proc scan_reorder::run {chains_clk chains report} {
    set block [ord::get_db_block]
    set lines {}
    set hops 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [trace $block "scan_in\[$chain\]"] flops head buffers
        if {[llength $flops] < 3} {
            utl::error FLW 160 "chain $chain: only [llength $flops] flops traced"
        }

        # leaf groups in order of first reach, the last flop kept last
        set groups {}
        foreach flop [lrange $flops 0 end-1] {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set order [concat {*}[dict values $groups] [list [lindex $flops end]]]
        incr hops [dict size $groups]

        # restitch, leaving the scan_out side of the last flop as it is
        set previous $head
        foreach flop [lrange $order 0 end-1] {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
            set previous [$output getNet]
        }
        set input [[lindex $order end] findITerm SI]
        $input disconnect
        $input connect $previous

        # buffers of the old hops that now drive nothing
        foreach buffer [lreverse $buffers] {
            set net [[$buffer findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
        }

        lappend lines [format "chain %2d  %-5s %5d flops  first %s  last %s" $chain \
            [expr {$chain < $chains_clk ? "clk" : "pclk"}] [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    utl::info FLW 161 "$chains scan chains regrouped by leaf net, $hops hops between leaves"
}
