# A functional change is placed among locked cells and repaired before routing, with
# extracted parasitics on untouched nets. Untouched nets and cells are held for the
# resizer, and the stage's own hold buffers go only on changed nets, so the hold margin
# may lie above the start database's own worst hold at FF (about 9 ps). Run wb-limit-b,
# repaired to 5 ps, read two new scan inputs at -4.7 and -1.5 ps at FF once routed.
set eco_patch_hold_margin 15
set eco_patch_hold_buffer BUFx2_ASAP7_75t_L
# A hold buffer goes only where setup has this much room, since each costs about 20 ps
# at SS. Run wb-limit-a put three in series before a state macro's write data and missed
# setup there by 21 ps.
set eco_patch_hold_setup_room 40
# Setup margin of the new paths at placement, for what placement estimates miss
# against the routed and extracted wires.
set eco_patch_setup_margin 25
