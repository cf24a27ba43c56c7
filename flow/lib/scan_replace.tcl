# scan_replace crashes on this kit, so each flop is swapped for its scan twin
# here. The instance keeps its name, which equivalence checking matches on.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master -> flop flavour]} continue
    if {![dict exists $scan_flops $flop]} {
        utl::error FLW 110 "[$inst getName]: $master has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flops $flop]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr replaced
}
utl::info FLW 111 "$replaced flops replaced by scan flops"
