Power grid against the bump sites
=================================

The first grid fed each rail from one point per bump on a 1.6 um M9 strap. A trial analysis of that grid
with OpenROAD's analyze_power_grid, the kit's layer resistances (0.401 ohm per square on M8 and M9), the
typical corner, an input activity of 0.1 and the macros' 4 and 6 mW added to their own Liberty power,
read 16.5% (VDD) and 28.9% (VSS) on the placed design of run place-48-b, at about 101 mW. The causes,
in order of size: the macros drew their current sideways over M6, since nothing stacked their M5 grid up
to M8; about 30 mA entered a 1.6 um M9 strap at a single node; and only M8 spread the current east and
west between the bump columns.

The kit allows no M8 or M9 wider than 2 um, so a bump pad is modelled as a bundle of straps. M9 now
holds 2 um straps every 4.17 um, the five under each 18 um pad on the pad's own rail, and the sign-off
sources are spread over the pad on those straps (scripts/power_sources.tcl). Each macro's M5 grid is
stacked up to M8. Four grids were then compared, each on its own placed database of the present RTL,
with the same trial basis (91.9 mW for B to D), and each taken through the clock tree and global
routing:

.. list-table::
   :header-rows: 1

   * - grid
     - M8
     - trial drop VDD / VSS
     - global route rounds against overflow
     - at global route, before repair: SS setup, FF hold (ps)
   * - A (first)
     - one 1.6 um strap per gap between M6 pairs, rails in turn; no pads, no macro stacks
     - 16.5% / 28.9% (101 mW)
     - 3 (run route-48, earlier RTL)
     - -74.9, -13.1
   * - B
     - a VDD and a VSS strap in every gap
     - 1.41% / 2.19%
     - 12
     - -82.0, -74.7 (TNS -9,761)
   * - C
     - as B, with M7 straps every 10.8 um taking the stacks in place of M5 to M8
     - 1.42% / 2.24%
     - 8
     - -123.3, -118.1
   * - D (chosen)
     - as A
     - 2.62% / 3.82%
     - 2
     - -13.1, -34.1 (TNS -1,088)

With B, the repair of hold after global routing stopped improving at -51.1 ps on a scan input whose
clock came through a leaf wire of 39.8 ps and a slew of 119.6 ps at FF, far above that net's estimate
after the tree, and the run was stopped. The stacks of B and C take so much of M6 and M7 that global
routing detours nets, the clock nets among them. D keeps the first grid's M8 and the pads, M9 bundles
and macro stacks, and routes like the first grid. Its trial drop is over the 2% limit. The sign-off
figure, from the workload's own activity, is in the run table; the worst points of the trial lie at
the south-west tag macros, whose nearest VSS bump is 50 um away in both directions.
