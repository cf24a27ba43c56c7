# setup and hold slack of the paths into the writeback limit's changed endpoints, and of
# the U stage into them (WL-1), at every corner
# usage: openroad -exit -no_init scripts/wb_paths.tcl (WB_PATHS_DB, WB_PATHS_SPEF, WB_PATHS_TITLE)
foreach {name value} {FLOW_BLOCK_DIR flow/scc FLOW_BUILD_DIR build/scc_wb_limit} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl

set database [expr {[info exists ::env(WB_PATHS_DB)] ? $::env(WB_PATHS_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(WB_PATHS_SPEF)] ? $::env(WB_PATHS_SPEF) : "$build/6_final.spef"}]
set title [expr {[info exists ::env(WB_PATHS_TITLE)] ? $::env(WB_PATHS_TITLE) : "final"}]
set endpoints_file $build/reports/eco_endpoints.txt
foreach file [list $database $spef $endpoints_file] {
    if {![file exists $file]} {
        puts "wb_paths: FAIL: no file $file"
        exit 1
    }
}

read_libraries
read_db $database
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# changed endpoints as the patch listed them
set pins {}
set channel [open $endpoints_file]
foreach line [split [read $channel] \n] {
    if {![regexp {^  (\S+) (\S+): } $line -> name pin]} continue
    set found [expr {$name eq "port" ? [get_ports -quiet $pin] : [get_pins -quiet $name/$pin]}]
    if {$found eq ""} {
        puts "wb_paths: FAIL: endpoint $name $pin is not in the database"
        exit 1
    }
    lappend pins $found
}
close $channel
if {![llength $pins]} {
    puts "wb_paths: FAIL: no endpoint read from $endpoints_file"
    exit 1
}

set lines [list "$title: [llength $pins] changed endpoints"]
foreach {group from} [list "changed endpoints" {} "U stage into them" [list -from [get_cells {lookup.u_*}]]] {
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            set path [lindex [find_timing_paths {*}$from -to $pins -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                lappend lines [format "%-18s %s %-5s no path" $group $corner $check]
                continue
            }
            lappend lines [format "%-18s %s %-5s %7.1f ps  %s -> %s" $group $corner $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
set channel [open $build/reports/wb_paths.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
