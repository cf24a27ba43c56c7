# A functional change is placed among locked cells and repaired before routing, with
# extracted parasitics on untouched nets. Its hold margin stays under the start
# database's own worst hold at FF (about 9 ps), so that untouched paths get no buffers.
set eco_patch_hold_margin 5
set eco_patch_hold_buffer BUFx2_ASAP7_75t_L
# A hold buffer goes only where setup has this much room, since each costs about 20 ps
# at SS. Run wb-limit-a put three in series before a state macro's write data and missed
# setup there by 21 ps.
set eco_patch_hold_setup_room 40
# Setup margin of the new paths at placement, for what placement estimates miss
# against the routed and extracted wires.
set eco_patch_setup_margin 25
