source [file join [file dirname [info script]] common.tcl]

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under every row, M5, M6 and M7 straps, and an M8 and M9 mesh with
# the block's supply pins on M9. Every via between the straps lies inside both of
# the straps that it joins, so no via needs a pad of its own on M6 or M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 pairs every 2.7 um, so that no cell lies more than 1.35 um along its rails from a
# strap. With pairs every 5.4 um a buffer of 104 uA between two channels of the tag
# array read 2.41% on VDD in the trial, and 0.86% with the denser pairs.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M7 pairs stand over every other M5 pair and take the current from M6 up to M8. They
# replace stacks from M5 to M8, whose pads on M6 and M7 were either wider than the kit's
# 640 nm maximum (M6.W.2, M7.W.2) or split into single cuts that doubled detailed
# routing. With M7 pairs every 10.8 um the trial drop on VSS rose from 1.26% to 1.96%.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.072 -pitch 5.4 -offset 0.2

# M8 straps alternate VDD and VSS every 2.7 um. M8 carries no signals, and 1.1 um
# between 1.6 um straps keeps the wide-metal spacing of 1 um.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {2.7 - $m8_strap_width}] \
    -pitch 5.4 -offset 0.705 -starts_with POWER

# M9 straps repeat every bump pitch, in the order of m9_straps from the VDD bump column
# east. The kit allows no M9 wider than 2 um, so each bump lands on the five straps of
# its own rail under its pad. pdngen drops, without a message, an M9 strap that stands
# 2 um or less from another, so the straps are 4.17 um apart.
set core_x [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set m9_slot [expr {double($bump_pitch) / [llength $m9_straps]}]
set x [lindex $bump_origin 0]
foreach net $m9_straps {
    set offset [expr {fmod($x - $core_x + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $bump_pitch -offset $offset -nets $net
    set x [expr {$x + $m9_slot}]
}

# pdngen's default cuts on V6 and V7 stand closer than their spacing rules allow, and
# those between M8 and M9 break the GDS wire rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps across each macro take its M4 supply stripes up to the core's M6, which
# meets the M7 pairs above. They are 0.792 um wide, since with 0.12 um the vias above
# a state macro took too few cuts and added 1.4% of drop there.
# The core's M5 straps stop at the grid's halo, which is narrower than the cells' keep-out
# so that the rail along a macro's edge row meets them. With the two equal, the first row
# above a tag macro met an M5 strap only every 21.6 um, and the trial drop there was 2.18%.
set grid_halo 1
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.792 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin on its net, and each net's grid connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    utl::error FLW 140 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

write_db $build/2_floorplan.odb
