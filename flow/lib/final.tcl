source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source $::env(FLOW_BLOCK_DIR)/clock.tcl

read_libraries
read_db $build/5_eco.odb
set block [ord::get_db_block]
file delete $reports/final_timing.txt

# final database
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# layout
# KLayout streams the DEF with the platform's layer map and the kit's cell layouts. The
# SRAM abstracts have no layout in the kit and stay empty cells.
set here [file dirname [info script]]
set gds_files [lmap flavour $flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
exec klayout -zz \
    -rd top=$design \
    -rd def_file=$build/6_final.def \
    -rd gds_file=$build/6_final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd cell_gds_files=[join $gds_files] \
    -rd allow_empty=fake.* \
    -r $here/stream.py >@ stdout 2>@ stderr
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "runs/${design}_layout.png"}]
exec klayout -zz \
    -rd gds_file=$build/6_final.gds \
    -rd png_file=$picture \
    -r $here/picture.py >@ stdout 2>@ stderr

# parasitics
extract_spef $build/6_final.spef

# timing
# The constraints are read once the parasitics are in, because the port delays count
# from the mean register arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
timing_summary $reports/final_timing.txt "extracted, function mode"
clock_summary $reports/final_timing.txt clk
clock_summary $reports/final_timing.txt pclk
port_register_summary $reports/final_timing.txt clk $cts_port_skew
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
