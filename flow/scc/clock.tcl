# tree cells
# One buffer of the x12 class serves root, branches and leaves. Trials with a BUFx24 root
# gave more skew, and adding BUFx16f to the list gave no less.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7.
# M5 (19 ohm/um) stands for those layers and gives the builder a realistic delay per um.
set cts_wire_layer M5

# tree shape
# Sinks are clustered by the builder's own search, which gave less skew than fixed
# clusters. Buffers stand at most 40 um apart; 30 and 50 um gave more skew.
set cts_buffer_distance 40

# long tree nets
# The builder can leave an upper net of the register tree with its leaf buffers spread
# far from its driver. In run rtl-14-a four such nets spanned 74 to 98 um with 9 to 17
# leaves, their far leaves' inputs arrived up to 81 ps after the driver at SS, and the
# port registers behind them lay 61 ps after the mean at FF (the sign-off allows 55.6).
# Nets of the built tree longer than this get buffers along their wires.
set cts_max_wire_length 60

# clock gate clones
# A gate whose registers' box is longer than 30 um (half-perimeter) is cloned, into at
# most eight. On the placed database of run route-48-g this cloned 81 gates (318 clones),
# and the estimated clock slew fell from 93.1 ps with 283 pins over 60 ps to 29.2 ps with
# none, while skew after the tree fell from 64.8 to 58.1 ps (runs/clock_skew.rst).
set cts_clone_length 30
set cts_clone_parts 8

# macro clock pins
# The builder would put the SRAMs on a tree of their own, clocked well apart from the
# registers, so their clock pins are taken off before the tree is built. Each macro then
# gets two buffers in series, fed from the free tree within 40 um and chosen to land
# 10 ps before the registers' mean arrival. Two stages from a net that feeds clock gates
# mirror a gate and its leaf, and keep the load off the register branches. A slightly
# early SRAM clock gives the tag compare time and eases hold at the SRAM inputs.
set cts_macro_masters {fakeram7_256x34 fakeregfile_128x64}
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_macro_stages 2
set cts_macro_lead 10
set cts_macro_reach 40

# leaf balance
# Gated groups that the builder leaves early are delayed by a buffer ahead of their leaf
# driver until every sink lies within the window of the latest at the slow corner. The
# window leaves 15 ps of the 80 ps skew limit for the routed wires, which added 3.5 ps at global route in run route-48-d.
set cts_balance_window 65
set cts_balance_guard 25
set cts_balance_buffer BUFx4f_ASAP7_75t_SL
set cts_balance_rounds 3

# port registers
# Their arrivals are reported against this distance from the mean, which the port
# budgets count from.
set cts_port_skew 30

# repair after the tree
# Three in five hold misses after the tree are scan shifts between chain neighbours. Hold
# is repaired to a small margin here and again at global route, where the wires are known.
set cts_setup_margin 0
set cts_hold_margin 5

# repair at global route
# After detailed routing, extraction read 6 ps less hold at FF than the global-route
# estimate, hence the hold margin. The scan enable's branches to the tracker's clock
# gates, 57 loads each, read 293 ps at SS and 309 ps at FF at global route and 361 and
# 384 ps once routed (run route-48-k), 24% more. Nets of about 100 loads packed into a
# box of 15 um, behind a buffer that the placement's repair put there, passed the repair to
# 240 ps at global route and read 316 ps at FF once routed (run rtl-14-b), at least 32% more,
# and 320.5 ps with the raised wire capacitance of the kit update: the resistance of the
# wires among the pins is what the estimate misses. Nets are therefore repaired to 35% under the slew and
# capacitance limits.
set route_setup_margin 0
set route_hold_margin 15
set route_slew_margin 35
set scan_enable_fanout 16
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# repair on the routed database
# Whatever extraction still finds below these margins is repaired by flavour swaps, which
# move no cell. Where skew is over the limit, tree cells whose sinks all lie early take the
# slower flavour, one stage a round, against a window of 74 ps; the guard keeps every cell
# that reaches within 12 ps of the latest sink. One stage from SLVT to LVT adds about 4 ps.
set eco_setup_margin 5
set eco_hold_margin 5

# Drivers of routed nets whose slew comes within 10% of the kit's 320 ps limit at SS take
# the faster flavour too. Release 1.0 left one net at 319.2 ps on the layout before the kit
# update.
set eco_slew_limit 320
set eco_slew_margin 10
set eco_skew_limit 76
set eco_skew_window 74
set eco_skew_guard 12
set eco_skew_rounds 6
