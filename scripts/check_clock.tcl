foreach {name value} {FLOW_BLOCK_DIR flow/scc FLOW_BUILD_DIR build/scc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl
source flow/lib/report.tcl

set database [expr {[info exists ::env(CHECK_CLOCK_DB)] ? $::env(CHECK_CLOCK_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_CLOCK_SPEF)] ? $::env(CHECK_CLOCK_SPEF) : "$build/6_final.spef"}]
set insertion_limit 350
set skew_limit 80
if {[info exists ::env(CHECK_CLOCK_LIMITS)]} {
    source $::env(CHECK_CLOCK_LIMITS)
}

# every corner, the typical one included
set corners {SS TT FF}
set lib_files(TT) [concat [stdcell_libs TT] $macro_libs]
read_libraries
read_db $database
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# macro clock pins
# Every clock pin of every macro must be on the clk tree, or the check has not seen what
# it is for.
set macro_pins 0
set missing {}
set reached [clock_sinks clk]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [$iterm getSigType] ni {POWER GROUND} && [get_property $pin is_clock]} {
            incr macro_pins
            if {![dict exists $reached [get_full_name $pin]]} {
                lappend missing [get_full_name $pin]
            }
        }
    }
}
if {$macro_pins == 0} {
    puts "check_clock: FAIL: no macro clock pin is reached by a clock"
    exit 1
}
if {[llength $missing]} {
    puts "check_clock: FAIL: [llength $missing] of $macro_pins macro clock pins are not on the clk tree: [join $missing {, }]"
    exit 1
}

set failed 0
set file $build/reports/check_clock.txt
file delete $file
set arrivals [clock_summary $file clk]
if {[lsort [dict keys $arrivals]] ne [lsort $corners]} {
    puts "check_clock: FAIL: arrivals found at [dict keys $arrivals] only"
    exit 1
}
set sinks [dict size [clock_sinks clk]]
dict for {corner pins} $arrivals {
    if {[dict size $pins] != $sinks} {
        puts "check_clock: FAIL: $corner has arrivals at [dict size $pins] of $sinks clock pins"
        set failed 1
        continue
    }
    set times [lmap time [dict values $pins] { expr {$time * 1e12} }]
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
    puts [format "check_clock: %s insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d clock pins with %d of macros: %s" \
        $corner $insertion $insertion_limit $skew $skew_limit $sinks $macro_pins $verdict]
    if {$verdict ne "pass"} {
        set failed 1
    }
}
puts "check_clock: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
