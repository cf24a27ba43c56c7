Trial IR analysis: the VSS rise of release 1.0 and the grid of release 1.1
==========================================================================

Release 1.0's databases were not at hand (they went with a machine that was replaced), so the
causes were read from the trial analysis on the placed database of release 1.0's flow, rebuilt
from commit 27cbb92 (``3_place.odb``, the same netlist and placement as route-48-i's).
``scripts/ir_trial.tcl`` runs OpenROAD's ``analyze_power_grid`` on a placed database with the
sign-off's bump sites as sources (each point of ``signoff/scc_power.toml`` as a 2 um feed on M9),
the kit's layer and cut resistances (the platform's ``setRC.tcl``, with M8 and M9 from the
extraction rules), an activity of 0.1 at every input, and each macro loaded on one of two bases:

- sign-off basis (``BASIS=signoff``): the macro's own Liberty power plus the limits' macro power
  (4.0 and 6.0 mW), as the sign-off counts it. The trial's Liberty power of the ten macros is
  30.4 mW, so they draw 74.4 mW, as in the sign-off (74.5 mW at the workload). The cells draw 24 mW
  at an activity of 0.1, against about 10.5 mW on the workload, so the trial totals 98.4 mW
  against the sign-off's 85.0 mW.
- requirements basis (``BASIS=requirements``): each tag macro 4 mW and each state macro 6 mW,
  44 mW for the ten.

Each run writes every cell's supply-pin voltage (``NET.voltage.csv``). Trial figures are estimates.
They rank grids against each other on one placement, and the sign-off's figure, on the routed
layout with the workload's activity, is the one that counts.

Release 1.0 at TT, sign-off basis: VDD 1.40% (9.8 mV), VSS 1.77% (12.4 mV).

Causes
------

Each cause was weighed by scaling the resistance of its layers or cuts to 1% of the kit's
(``SCALE``) and reading the worst drop again. The gains overlap, so they do not add up exactly.

.. list-table:: Release 1.0's grid, TT, sign-off basis
   :header-rows: 1

   * - cause, largest first
     - trial run
     - VSS (VDD), %
   * - VSS has 6 bump sites over the core, VDD 9
     - VDD fed from its 6 sites of the two southern rows only
     - VDD 1.40 rises to 2.15
   * - M8: one 1.6 um strap in every 10.8 um for each rail
     - M8 at 1%
     - 1.77 to 1.35 (1.40 to 1.06)
   * - M5: 0.12 um straps every 5.4 um
     - M5 at 1%
     - 1.77 to 1.50 (1.40 to 1.17)
   * - M9: 2 um straps, six a rail in 50 um
     - M9 at 1%
     - 1.77 to 1.55 (1.40 to 1.19)
   * - the stacked vias from the rails to M5 (V1 to V4, M3)
     - those at 1%
     - 1.77 to 1.56 (1.40 to 1.11)
   * - V8
     - V8 at 1%
     - 1.77 to 1.63 (1.40 to 1.33)
   * - M1 and M2 rails
     - M1 and M2 at 1%
     - 1.77 to 1.64 (1.40 to 1.06)
   * - single cuts on V5 to V7 in the M5 to M8 stacks
     - V5, V6 and V7 at 1%
     - 1.77 to 1.64 (1.40 to 1.25)
   * - the macros' own M4 supply stripes
     - M4 at 1%
     - 1.77 to 1.73 (1.40 to 1.34)

VSS reads about 50% above VDD at every corner because it has two thirds of VDD's sites. A site
counts when its 18 um pad lies over the core, and the core of 149.7 x 118.0 um holds six columns
and five rows of sites 25 um apart. With VDD's site 14 um east and 13 um north of the origin,
VDD takes three columns and three rows (9 sites) and VSS three columns and two rows (6). No origin
changes that: a sixth row needs a core 125 um tall, and any origin that gives VSS three rows gives
VDD two. Each VSS site thus carries 1.5 times the current of a VDD site. Fed from its own six
southern sites only, VDD reads 2.15%, more than VSS's 1.77%. After the bump count, the thin M8
mesh is the largest part: each rail had 1.6 um of M8 in every 10.8 um, so the current of a VSS
site crossed up to 25 um of it to the site's M9 straps.

The facts given for release 1.0 stand, with two corrections of detail:

- 9 VDD and 6 VSS sites over the core: confirmed. What limits VSS is the core's height of
  118.0 um, which holds five rows of sites 25 um apart, not the die's 126.6 um as such.
- The worst VSS point of the sign-off (``clkbuf_2_2_0_clk_regs`` at about (99.7, 67.5) um) lies
  2.7 um west of state macro 0 (102.4 to 110.7 um in x, 60.5 to 94.1 um in y), the block's
  largest load at 10.98 mW, midway between the VSS rows at 38 and 88 um, and 10.7 um east of the
  VSS column at 89 um. It is east of the centre rather than at it. In the trial, without the
  clock tree and at an activity of 0.1, the worst VSS cell is at the west edge (14.1, 96.1 um,
  12.4 mV), 25 um from the nearest VSS column, and the cells beside state macro 0 read 11.7 mV.
- The stacks from M5 to M8 used single cuts on M6 and M7: confirmed. The placed database holds
  29,168 cuts on each of V6 and V7, each on its own pad (59,016 pads on M6 and 58,336 on M7).
- The macros make up 74.5 of the 85.0 mW of the sign-off: confirmed from release-1.0's sign-off
  report; the trial's sign-off basis loads them with 74.4 mW.

Grid of release 1.1
-------------------

The new grid keeps the bump lattice, the rails, the M5 and M6 straps and M9, and replaces the
stacks from M5 to M8 with M7 straps: a VDD and VSS pair of 0.288 um straps over each M5 pair,
every 5.4 um. Every via then lies inside the two straps that it joins (V6 arrays of 4 cuts inside
each M6 and M7 crossing, V7 arrays of 60 cuts inside each M7 and M8 crossing), with no pad of its
own. Since M8 carries no signals, its straps now alternate every 2.7 um, which doubles each rail's
M8. Variants on release 1.0's placement, each with the grid rebuilt alone and the same trial
(TT, sign-off basis):

.. list-table::
   :header-rows: 1

   * - grid
     - M7
     - M8 (each rail)
     - VDD / VSS, %
     - pads on M6 wider than 640 nm
   * - release 1.0
     - stack pads only
     - 1.6 um every 10.8 um
     - 1.40 / 1.77
     - none (single cuts)
   * - F1 (chosen)
     - 0.288 um pairs every 5.4 um
     - 1.6 um every 5.4 um
     - 1.22 / 1.26
     - none
   * - F2
     - 0.288 um pairs every 10.8 um
     - 1.6 um every 5.4 um
     - 1.60 / 1.96
     - none
   * - F3
     - 0.288 um pairs every 5.4 um
     - 1.6 um every 10.8 um
     - 1.42 / 1.57
     - none
   * - F4
     - as F1, with pairs every 2.16 um over the macros
     - 1.6 um every 5.4 um
     - 1.19 / 1.17
     - none
   * - F7
     - 0.416 um pairs every 5.4 um
     - 1.6 um every 5.4 um
     - 1.22 / 1.22
     - none

F2 shows that the M7 pairs must stand over every M5 pair: with half of them, M6 carries the current
of the other M5 straps sideways. F4 and F7 gain little for their M7 tracks. On F1 the worst VSS
point moves to state macro 0 (8.8 mV), and scaling each part to 1% reads: rails and their stacks
1.26 to 0.94, M7 to 1.09, M8 to 1.14, M9 with V8 to 1.14, V5 to V7 to 1.14, V6 alone to 1.22.

Placements with the new grid
----------------------------

Each grid was then placed by the flow, and the trial read on its own placement (TT, sign-off
basis):

.. list-table::
   :header-rows: 1

   * - grid on its own placement
     - VDD / VSS, %
     - worst VDD point
   * - F1, grid halo 2 um (as the cells' keep-out)
     - 2.18 / 1.26
     - a row of buffers above tag macro 0 at y = 102.33 um
   * - the same placement, grid rebuilt with a halo of 1 um
     - 1.42 / 1.26
     - cells at (147.3, 104.0) um, 33 um east of the nearest VDD column
   * - F1, grid halo 1 um (placed anew)
     - 2.41 / 2.11
     - ``place4914`` at (50.9, 93.7) um, both rails
   * - the same placement, grid rebuilt with a halo of 0
     - 2.40 / 2.11
     - the same buffer
   * - the same placement, grid rebuilt with M5 pairs every 2.7 um
     - 0.86 / 1.25
     - VSS at state macro 0

With the grid's halo equal to the cells' keep-out, the core's M5 straps ended at the edge of the
first row above each tag macro, and that row's VDD rail met a strap only at 10.2 and 31.8 um, the
two ends of the macro's shadow. ``place4914``, a BUFx5 that drives bit 33 of the tag macros' write
data to five loads, draws 104 uA in the trial (0.1 activity at every input), the largest current of
any cell near it. It stands in the channel between tag macros 1 and 2, where the grid's halo had
cut the second VDD strap of the channel, 3 um along its rail from the one that was left. M5 pairs
every 2.7 um put a strap of each rail within 1.35 um of every cell, and the trial fell to 0.86% and
1.25%. The layout was built with that grid (run route-48-k). Its first placement with M5 pairs every
5.4 um had reached detailed routing, whose first pass took 13 min 13 s and left 14,238 markers; it
was stopped there for the denser M5 pairs.

