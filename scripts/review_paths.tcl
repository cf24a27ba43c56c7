# routed setup slack of the paths that the design review singled out, at SS
# usage: openroad -exit -no_init scripts/review_paths.tcl (REVIEW_DB, REVIEW_SPEF or 'estimate', REVIEW_MARGIN)
foreach {name value} {FLOW_BLOCK_DIR flow/scc FLOW_BUILD_DIR build/scc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl

set database [expr {[info exists ::env(REVIEW_DB)] ? $::env(REVIEW_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(REVIEW_SPEF)] ? $::env(REVIEW_SPEF) : "$build/6_final.spef"}]
set margin [expr {[info exists ::env(REVIEW_MARGIN)] ? $::env(REVIEW_MARGIN) : 0}]
foreach file [list $database $spef] {
    if {$file ne "estimate" && ![file exists $file]} {
        puts "review_paths: FAIL: no file $file"
        exit 1
    }
}

# the slow corner alone
set corners {SS}
read_libraries
read_db $database
if {$spef eq "estimate"} {
    # a placed database: estimated wires and ideal clocks
    read_constraints $sdc_func
    set_parasitics
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $sdc_func
    read_spef $spef
    set_propagated_clock [all_clocks]
}

# path groups
# DR-6: the three ready inputs act in their own cycle
# DR-10: the U stage, from its registers to the state, tag and tracker writes
# DR-11: the tag stage, from each tag macro to its compare registers
set tag_macros [get_cells -quiet {lookup.way*tag_way.ram.macro}]
set groups [list \
    DR-6 [list -from [get_ports -quiet {axi_awready axi_wready fence_done_ready}]] \
    DR-10 [list -from [get_cells -quiet {lookup.u_*}]] \
    DR-11 [list -from $tag_macros -to [get_cells -quiet {lookup.way*tag_way.tag_match* lookup.way*tag_way.parity_error*}]] \
]

set failed 0
set file $build/reports/review_paths.txt
set channel [open $file w]
foreach {name arguments} $groups {
    if {[llength [lindex $arguments 1]] == 0 || ($name eq "DR-11" && [llength [lindex $arguments 3]] == 0)} {
        puts "review_paths: FAIL: $name matches no object"
        set failed 1
        continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "review_paths: FAIL: $name has no timed path"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
    set line [format "%s SS setup slack %.1f ps (required %s), %s -> %s: %s" $name $slack $margin $start $end $verdict]
    puts "review_paths: $line"
    puts $channel $line
    close $channel
    sta::redirect_file_append_begin $file
    report_checks {*}$arguments -path_delay max -format full -digits 1 -fields {fanout cap slew}
    sta::redirect_file_end
    set channel [open $file a]
    if {$verdict ne "pass"} {
        set failed 1
    }
}
close $channel
puts "review_paths: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
