set core_west $core_margin
set core_south $core_margin

# macros by query
set tag_macros {}
set state_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x34 { lappend tag_macros $inst }
        fakeregfile_128x64 { lappend state_macros $inst }
    }
}

# the way or the state bank is the number in the instance name
proc by_index {insts count} {
    set found {}
    foreach inst $insts {
        if {![regexp {(\d+)} [$inst getName] -> index] || $index >= $count || [dict exists $found $index]} {
            utl::error FLW 130 "[$inst getName]: no way or bank index below $count"
        }
        dict set found $index $inst
    }
    if {[dict size $found] != $count} {
        utl::error FLW 131 "found [dict size $found] of $count macros"
    }
    return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}
set tag_macros [by_index $tag_macros 8]
set state_macros [by_index $state_macros 2]

set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set state_master [[lindex $state_macros 0] getMaster]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]

# Macro origins lie on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid
# in y (rows and M4 tracks), so that every macro pin is on a track. Positions are
# rounded up, so that no channel comes out narrower than set.
proc snap {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# tag array
# Way 2p and 2p+1 form pair p. The even way is mirrored (MY) so that both pin edges
# face the pair channel, which holds their two comparators. Pairs 0 and 1 are the
# north row, 2 and 3 the south row, and the A and T stage registers sit in the
# cross-shaped channel between the four pairs. The array stands on the south edge of
# the core, because it takes about 85% of the core's height and the band above it
# serves the tracker under the AW and B pins. West of it a band keeps the crossbar's
# edge registers.
set columns [list [snap [expr {$core_west + $crossbar_band}] $core_west 0.432]]
foreach gap [list $pair_channel $macro_channel $pair_channel] {
    lappend columns [snap [expr {[lindex $columns end] + $tag_width + $gap}] $core_west 0.432]
}
set rows [list $core_south [snap [expr {$core_south + $tag_height + $macro_channel}] $core_south 2.16]]
foreach pair {0 1 2 3} {
    set column [expr {2 * ($pair % 2)}]
    set row [expr {$pair < 2}]
    put_macro [lindex $tag_macros [expr {2 * $pair}]] [lindex $columns $column] [lindex $rows $row] MY
    put_macro [lindex $tag_macros [expr {2 * $pair + 1}]] [lindex $columns [expr {$column + 1}]] [lindex $rows $row] R0
}
set array_west [lindex $columns 0]
set array_east [expr {[lindex $columns end] + $tag_width}]
set array_middle [expr {($core_south + [lindex $rows 1] + $tag_height) / 2}]

# state macros
# Both stand east of the array with their pins facing it, bank 1 (odd sets) a macro
# channel above the core's south edge and bank 0 a channel above that, which brings
# the gap between them level with the cross channel. The channel between the array
# and the banks holds the U stage, the walker and the summary flops.
set state_west [snap [expr {$array_east + $update_channel}] $core_west 0.432]
set state_south [snap [expr {$core_south + $macro_channel}] $core_south 2.16]
put_macro [lindex $state_macros 1] $state_west $state_south R0
put_macro [lindex $state_macros 0] $state_west \
    [snap [expr {$state_south + $state_height + $macro_channel}] $core_south 2.16] R0

# pins
# Each port goes to the free track nearest its target, on the edge's layer. Only
# every second track is used, so that neighbouring pins keep a track between them.
set pin_used {}
proc place_port {name edge along} {
    global block dbu pin_layers pin_used die_width die_height
    set layer [dict get $pin_layers $edge]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set index [expr {round(($along * $dbu - $first) / $step)}]
    for {set offset 0} {$offset < 1000} {incr offset} {
        foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
            if {$candidate % 2 || [dict exists $pin_used $edge $candidate]} continue
            dict set pin_used $edge $candidate 1
            set position [expr {double($first + $candidate * $step) / $dbu}]
            set location [switch $edge {
                west { list 0 $position }
                east { list $die_width $position }
                south { list $position 0 }
                north { list $position $die_height }
            }]
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
            return
        }
    }
    utl::error FLW 132 "no free track for $name on the $edge edge"
}

# ports in list order, evenly from 'from' to 'to' (um along the edge from its west or south end)
proc place_edge_pins {names edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set along $from
    foreach name $names {
        place_port $name $edge $along
        set along [expr {$along + $step}]
    }
}

proc bits {name width {first 0}} {
    set names {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# crossbar, west, level with the A stage
set crossbar [concat xbar_req_valid xbar_req_ready [bits xbar_req_op 3] [bits xbar_req_sector 4] \
    [bits xbar_req_scope 2] [bits xbar_req_addr 40]]
place_edge_pins $crossbar west [expr {$array_middle - 25}] [expr {$array_middle + 25}]

# data banks, east
# Returns come in by SEC-DED word, each word's 64 data bits beside its 8 check bits,
# on the upper east edge next to the writeback data path. Sector reads leave above
# them and lookup results low on the edge.
set returns bank_ret_valid
foreach word {0 1 2 3} {
    lappend returns {*}[bits bank_ret_data 64 [expr {64 * $word}]] {*}[bits bank_ret_data 8 [expr {256 + 8 * $word}]]
}
set reads [concat bank_wb_valid [bits bank_wb_set 8] [bits bank_wb_way 3] [bits bank_wb_sector 2]]
set results [concat bank_lk_valid bank_lk_hit bank_lk_retry [bits bank_lk_set 8] [bits bank_lk_way 3]]
place_edge_pins $returns east [expr {0.36 * $die_height}] [expr {0.90 * $die_height}]
place_edge_pins $reads east [expr {0.91 * $die_height}] [expr {0.97 * $die_height}]
place_edge_pins $results east [expr {0.12 * $die_height}] [expr {0.30 * $die_height}]

# fabric, north
# AW and B sit above the tracker, W on the eastern half above the writeback data path,
# each byte lane's data beside its strobe.
set address [concat axi_awvalid axi_awready [bits axi_awid 6] [bits axi_awaddr 40] [bits axi_awlen 8] \
    [bits axi_awsize 3] [bits axi_awburst 2] [bits axi_awcache 4] [bits axi_awprot 3]]
set response [concat axi_bvalid axi_bready [bits axi_bid 6] [bits axi_bresp 2]]
set data [list axi_wvalid axi_wready axi_wlast]
for {set lane 0} {$lane < 32} {incr lane} {
    lappend data {*}[bits axi_wdata 8 [expr {8 * $lane}]] "axi_wstrb\[$lane\]"
}
place_edge_pins [concat $address $response] north [expr {0.18 * $die_width}] [expr {0.50 * $die_width}]
place_edge_pins $data north [expr {0.52 * $die_width}] [expr {0.97 * $die_width}]

# apb, clocks, resets and fence, south, east of the array below the register file
# and the fence unit
set south_free [expr {$array_east / $die_width}]
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bits apb_paddr 12] \
    [bits apb_pwdata 32] [bits apb_prdata 32]]
set fence [concat fence_req_valid fence_req_ready fence_req_release [bits fence_req_scope 2] \
    fence_done_valid fence_done_ready fence_done_release [bits fence_done_scope 2] fence_done_error]
place_edge_pins {clk rst_n por_n scan_en scan_mode} south [expr {($south_free + 0.01) * $die_width}] [expr {($south_free + 0.03) * $die_width}]
place_edge_pins $apb south [expr {($south_free + 0.05) * $die_width}] [expr {0.86 * $die_width}]
place_edge_pins $fence south [expr {0.88 * $die_width}] [expr {0.96 * $die_width}]

# scan, south
# Chains 0 to 10 run in vertical strips from west to east, up one half of the strip
# and down the other, so each strip has its input and output below it. Chain 11 runs
# through the register file beside the APB pins.
set strip_width [expr {$core_width / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    place_port "scan_in\[$chain\]" south [expr {$core_west + ($chain + 0.25) * $strip_width}]
    place_port "scan_out\[$chain\]" south [expr {$core_west + ($chain + 0.75) * $strip_width}]
}
place_port "scan_in\[11\]" south [expr {($south_free + 0.04) * $die_width}]
place_port "scan_out\[11\]" south [expr {0.87 * $die_width}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 133 "port [$bterm getName] has no place in the floorplan"
    }
}
