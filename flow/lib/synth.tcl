yosys -import
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set build $::env(FLOW_BUILD_DIR)
set reports $build/reports
file mkdir $reports

# cells and macros as black boxes
foreach lib $synth_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS -G TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) \
    {*}$::env(RTL_FILES)
hierarchy -check -top $design

# coarse synthesis, hierarchy kept
synth -top $design -run :fine
design -save coarse

# per-unit count from a hierarchical map of the same netlist
set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_dont_use_args {}
foreach pattern $flop_dont_use {
    lappend flop_dont_use_args -dont_use $pattern
}
synth -top $design -run fine: -noabc -extra-map +/choices/kogge-stone.v
dfflibmap -liberty $flop_lib {*}$flop_dont_use_args
abc {*}$lib_args {*}$dont_use_args
opt_clean -purge
set unit_stat [tee -q -s result.string stat -top $design {*}$lib_args]
design -load coarse

# flat map for delay
flatten
opt_clean -purge
synth -top $design -run fine: -noabc -extra-map +/choices/kogge-stone.v

# register names survive for equivalence checking
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$flop_dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file

# repeated balancing and mapping rounds buy delay at some area
set script "+&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize {D} -c;dnsize {D} -c;stime -p"
abc -D $clock_period -script $script -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped
set flat_stat [tee -q -s result.string stat -top $design {*}$lib_args]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cells by module
# read_slang gives each instance a module of its own (scc_tag_way$scc.lookup.way[3].tag_way),
# so copies are summed under the module's name.
proc leaf_cells {text} {
    set counts {}
    set module ""
    foreach line [split $text \n] {
        if {[regexp {^=== design hierarchy ===} $line]} break
        if {[regexp {^=== \\?([^$ ]+)\S* ===} $line -> module]} {
            dict incr counts $module 0
            dict lappend copies $module 1
            continue
        }
        if {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count type]} {
            dict incr counts $module $count
        }
    }
    return [list $counts $copies]
}

lassign [leaf_cells $unit_stat] unit_counts unit_copies
lassign [leaf_cells $flat_stat] flat_counts
set lines [list [format "%-16s %9s %9s" module instances cells]]
set unit_total 0
foreach module [lsort [dict keys $unit_counts]] {
    set cells [dict get $unit_counts $module]
    lappend lines [format "%-16s %9d %9d" $module [llength [dict get $unit_copies $module]] $cells]
    incr unit_total $cells
}
lappend lines [format "%-16s %9s %9d" "sum of units" "" $unit_total]
lappend lines [format "%-16s %9s %9d" "flat netlist" "" [dict get $flat_counts $design]]
set flat_stat [join [lsearch -all -inline -not [split $flat_stat \n] "Found gzip*"] \n]
set file [open $reports/synth_stat.txt w]
puts $file "[join $lines \n]\n\nunits: hierarchical map with the default script, cells within each module only\nflat netlist: delay map at $clock_period ps\n$flat_stat"
close $file
puts [join $lines \n]
