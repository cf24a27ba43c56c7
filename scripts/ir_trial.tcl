# static drop of both rails on a placed database, before routing
# usage: openroad -exit -no_init scripts/ir_trial.tcl
# DATABASE, SOURCES (the power sources file of its grid), CORNER (SS, TT or FF), BASIS and
# OUTPUT come from the environment.
set env(FLOW_BLOCK_DIR) [expr {[info exists env(FLOW_BLOCK_DIR)] ? $env(FLOW_BLOCK_DIR) : "flow/scc"}]
set env(FLOW_BUILD_DIR) [expr {[info exists env(FLOW_BUILD_DIR)] ? $env(FLOW_BUILD_DIR) : "build/ir_trial"}]
source flow/lib/common.tcl

set database $env(DATABASE)
set sources_file $env(SOURCES)
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "TT"}]
set basis [expr {[info exists env(BASIS)] ? $env(BASIS) : "signoff"}]
set output $env(OUTPUT)
file mkdir $output

# The sign-off adds the limits' macro power to each macro's own Liberty power at the
# workload; the requirements give each macro's whole power at full load.
set macro_mw {fakeram7_256x34 4.0 fakeregfile_128x64 6.0}
set supply {SS 0.63 TT 0.70 FF 0.77}

define_corners $corner
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
read_constraints $sdc_func
set_parasitics
estimate_parasitics -placement

# resistance of layers or cuts scaled, to weigh each one's share of the drop
if {[info exists env(SCALE)]} {
    foreach {layer factor} [string map {= " "} $env(SCALE)] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set resistance [expr {[$tech_layer getResistance] * $factor * 1e-3}]
        if {[$tech_layer getType] eq "CUT"} {
            set_layer_rc -via $layer -resistance $resistance
        } else {
            set microns [expr {double([$tech_layer getWidth]) / [$block getDbUnitsPerMicron]}]
            set_layer_rc -layer $layer -resistance [expr {$resistance / $microns}]
        }
    }
}
set_power_activity -input -activity 0.1

# macro loads
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set added [expr {[dict get $macro_mw $master] * 1e-3}]
    if {$basis eq "signoff"} {
        set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
        set watts [expr {$own + $added}]
    } elseif {$basis eq "requirements"} {
        set watts $added
    } else {
        utl::error FLW 160 "unknown BASIS $basis"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
}

# sources: each point of the sources file as a 2 um feed on M9
set text [read [open $sources_file]]
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = (\\\[\[^\n\]*\\\])" $text -> list]} {
        utl::error FLW 161 "$sources_file has no sources for $net"
    }
    set file [open $output/$net.vsrc w]
    foreach {match x y} [regexp -all -inline {\"M9\", ([0-9.]+), ([0-9.]+)\]} $list] {
        puts $file [format "%s,%s,2.0,%s" $x $y [expr {$net eq "VDD" ? [dict get $supply $corner] : 0.0}]]
    }
    close $file
}

set summary [open $output/summary.txt w]
puts $summary "database $database, corner $corner, basis $basis, macros [format %.2f [expr {$macro_total * 1e3}]] mW"
if {[info exists env(SCALE)]} {
    puts $summary "resistance scaled: $env(SCALE)"
}
set volts [dict get $supply $corner]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner $corner -vsrc $output/$net.vsrc -voltage_file $output/$net.voltage.csv

    # worst supply pin of the rail
    set file [open $output/$net.voltage.csv]
    gets $file
    set worst 0.0
    set where ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$instance at ($x, $y)"
        }
    }
    close $file
    puts $summary [format "%s %.2f%% (%.2f mV) at %s" $net [expr {100 * $worst / $volts}] [expr {1e3 * $worst}] $where]
}
close $summary
puts [read [open $output/summary.txt]]
