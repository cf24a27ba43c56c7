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

Bump lattice and macro straps
-----------------------------

The trial map of grid D showed two separate causes. VSS was worst along the whole west edge (3.5% to
3.8% from x = 0 to 20 um), since with the VDD sites at 25 um from the origin the first VSS column
stood at 50 um and the first VSS row at 50 um. VDD was worst at single points on the two state macros
(2.6%), where each M5 strap over a macro, 0.12 um wide, took one cut per via layer in its stacks to M8.

The requirements fix the lattice's pitch and the VSS offset, not where the block sits on it. With
the VDD sites at 14 um east and 13 um north of the block's origin, VSS gets a column at 39 um and rows
at 38 and 88 um, and VDD gets three rows. Each variant below was built by rebuilding the grid alone on
the placed database of run route-48-d, with the same trial analysis as above (91.9 mW):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD site origin (um)
     - M5 over the macros
     - trial drop VDD / VSS
     - worst point
   * - D (as built before)
     - 25, 25
     - 0.12 um every 2.16 um
     - 2.62% / 3.82%
     - VSS at tag macro way[4], south-west
   * - E1
     - 14, 13
     - 0.12 um every 2.16 um
     - 1.66% / 2.68%
     - VSS at state macro 0
   * - E3
     - 14, 13
     - 0.312 um every 2.16 um
     - 1.36% / 2.38%
     - VSS at state macro 0
   * - E2
     - 14, 13
     - 0.504 um every 2.16 um
     - 1.31% / 2.13%
     - VSS at state macro 0
   * - E5
     - 14, 13
     - 0.408 um every 1.08 um
     - 1.19% / 1.98%
     - VSS at state macro 0
   * - E4 (chosen)
     - 14, 13
     - 0.792 um every 2.16 um
     - 1.20% / 1.94%
     - VSS at state macro 0

Neither change touches the layers that carry signals below M5 or the core straps, so the placement
and routing of the logic are unaffected apart from M5 over the macros, which E4 takes to three
quarters. The margin under 2% in this trial is small, and the trial's activity (0.1 at every input)
is not the workload's. The sign-off figure is in the run table.

The first sign-off DRC of a layout with this grid (run route-48-e) found the pads of the M5-to-M8 via
stacks too wide: 'Max. vertical width of M6 : 640nm' (M6.W.2) and 'Max. horizontal width of M7 :
640nm' (M7.W.2). On the database the M6 pads under the 1.6 um M8 straps are 1.57 um tall (401 pads),
and the pads on the 0.792 um straps over the macros are 0.71 um wide (32 stacks). With the stacks'
via arrays capped at 7 rows and 2 columns no pad exceeds 640 nm, but the same trial analysis then read
1.41% (VDD) and 2.36% (VSS). That grid has not been taken further.

Pads of the via stacks
----------------------

Trials on the placed database of run route-48-g, each a rebuild of the grid and the same static
analysis (activity 0.1 at every input, the macro powers of the requirements, bump sites as sources), with
a count of M6 and M7 pads wider than 640 nm on the database:

.. list-table::
   :header-rows: 1

   * - grid
     - M5-to-M8 stacks
     - trial drop VDD / VSS
     - pads over 640 nm
   * - as built (E4)
     - whole arrays under 1.6 um M8 straps
     - 1.42% / 1.94%
     - 401 (M6), 32 stacks (M7)
   * - C
     - two 0.64 um M8 straps a gap in place of one 1.6 um (a third, between them, was dropped by
       pdngen without a message); 0.6 um macro straps at 1.44 um
     - 1.54% / 2.29%
     - 0
   * - S1
     - whole straps; single cuts 0.16 um apart on M6 and M7 (``-split_cuts``)
     - 1.44% / 2.01%
     - 0
   * - S2 (chosen)
     - whole straps; single cuts 0.12 um apart on M6 and M7
     - 1.40% / 1.91%
     - 0

Narrower M8 straps lost M8 and cuts alike, since pdngen kept only two straps a gap whatever their
spacing (three of 0.6 um at 0.3 um or 0.5 um gaps, four of 0.48 um at 0.08 um). Single cuts keep every
strap and more cuts than the arrays did (14,673 a via layer on VDD against 13,356), and each cut has its
own pad. OpenROAD's rule check of the S2 grid found no marker in three windows of 40 x 40 um, 30 x 30 um
and 40 x 30 um (two over logic, one over the state macros); the kit's deck has not been run on it before
the rebuild. The flow uses S2 from commit 7bc1837.

The sign-off's own IR figure for the grid as built, on the routed layout of run route-48-h with the
workload's activity (83.35 mW), is 1.31% on VDD and 1.32% on VSS; the trial analysis reads VSS higher.

On run route-48-i, the first layout routed with the S2 grid, sign-off's DRC found no M6.W.2 or M7.W.2
marker in its 42 sampled windows and passed, and its IR check read 1.27% on VDD and 1.90% on VSS at
84.98 mW (worst VSS drop 13.3 mV at a clock buffer near (99.7, 67.5) um). The VSS figure is now at the
trial's 1.91%, so S1's coarser pitch (2.01% in the trial) is not taken, though it would ease detailed
routing.
