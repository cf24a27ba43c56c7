source [file join [file dirname [info script]] common.tcl]

read_db $build/5_1_grt.odb

# detailed route
# The guides of the global route are kept in the database. The layer range is set
# again, since it is not.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 211 "nets are left unrouted"
}
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $reports/route_timing.txt a]
puts $channel "detailed route: $markers violations"
close $channel
if {$markers} {
    utl::warn FLW 213 "detailed route left $markers violations, listed in $reports/route_drc.rpt"
}

# antennas
# The kit's technology LEF has no antenna rules, so this check can only pass and no
# diodes are inserted. It stays in to show that the rules were looked for.
check_antennas -report_file $reports/route_antenna.rpt

# fill
place_fillers
if {[catch {check_placement -verbose -report_file_name $reports/route_fill_check.rpt} message]} {
    utl::error FLW 212 "placement is not legal after fill: $message"
}
report_design_area

write_db $build/5_route.odb
