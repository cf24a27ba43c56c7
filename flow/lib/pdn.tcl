source [file join [file dirname [info script]] common.tcl]

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under every row, M5 and M6 straps, and an M8 and M9 mesh with
# the block's supply pins on M9. M7 holds only the via stacks from M5 to M8, so it
# stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps run in the gaps between the M6 pairs, VDD and VSS in turn, so that the
# stacks from M5 cross no M6 strap. A VDD and VSS pair in every gap halved the drop on
# M8, but its stacks took so much of M6 and M7 that global routing detoured the clock
# nets, and hold at FF fell to -75 ps. Offsets are to a strap's centre.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {5.4 - $m8_strap_width}] \
    -pitch 10.8 -offset 3.405 -starts_with POWER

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

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cuts between M6 and M7 stand closer than the V6 spacing rule allows,
# and those between M8 and M9 break the GDS wire rules
# The stacks from M5 to M8 take single cuts 0.12 um apart on M6 and M7. As whole arrays
# their M6 pads were 1.57 um tall under the 1.6 um M8 straps, and their M6 and M7 pads
# 0.71 um wide on the 0.792 um macro straps, against the kit's 640 nm maximum width of
# both layers (M6.W.2, M7.W.2; 186 markers at sign-off in run route-48-e). Arrays capped
# at 7 rows raised the trial drop from 1.20% to 1.41% (VDD) and from 1.94% to 2.36%
# (VSS); single cuts left it at 1.40% and 1.91%, against 1.42% and 1.94% with whole
# arrays on the same placement (runs/power_grid.rst).
set stack_cuts {M6 0.12 M7 0.12}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -split_cuts $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps across each macro take its M4 supply stripes up to the core's M6 and M8.
# Without the stacks to M8 a macro drew its current sideways over M6 from the core
# straps beside it, a drop of 5% of the supply at the state macros. The straps are
# 0.792 um wide, since with 0.12 um the stacks above a state macro took too few cuts
# and added 1.4% of drop there.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.792 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -split_cuts $stack_cuts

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
