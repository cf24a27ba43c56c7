source [file join [file dirname [info script]] common.tcl]

# The flavour swaps that eco.tcl listed, made on the routed database as the router left
# it, patches included. Each swap keeps the cell's layout, so no wire changes.
read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $build/eco_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
set count 0
foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 228 "swap '$swap' names no cell or no master"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        utl::error FLW 229 "swap '$swap' changes the cell's size"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 230 "swap '$swap' failed"
    }
    incr count
}
utl::info FLW 231 "$count flavour swaps made on the routed database"
write_db $build/5_eco.odb
