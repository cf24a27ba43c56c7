Run route-48-i: make signoff on a clean checkout
================================================

``make signoff THREADS=14 SIGNOFF_JOBS=12`` on a fresh clone of commit 727b2f7, with ``build/`` an empty
folder, from 20:18 on 2026-12-20. It rebuilds every stage from the RTL (synthesis, floorplan and grid,
placement with scan stitching, clock tree, global route, detailed route, the repair stage, final), then
runs ``signoff run signoff/scc.toml --record`` and the project's own checks. It is the first layout with
clock gate clones, single-cut grid stacks, scan_out port buffers, and the repair stage that makes its
swaps on the routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (OpenROAD; placement and global route on estimated wires)
   * - placement
     - 37,020 cells, 52.91%; setup +12.7 ps at SS (ideal clocks), hold -10.7 ps at FF before the tree
   * - clock tree
     - 81 gates cloned (316 clones); after the tree skew 56.1 ps (SS) and 49.4 ps (FF), latest sink
       260.8 ps at SS, no leaf delayed; after repair setup +1.5 ps at SS, hold +15.1 ps (SS) and +4.6 ps
       (FF); port registers within 28.5 ps of the mean at SS
   * - global route
     - no overflow; before repair setup -90.6 ps, hold -0.6 ps at FF; after repair setup -5.7 ps
       (TNS -39.9 ps), hold +20.2 ps (SS) and +14.7 ps (FF), skew 55.4 ps (SS) and 46.8 ps (FF)
   * - detailed route
     - 18,221 router markers after the first pass (35 min 49 s at fourteen threads), against 13,157 in
       route-48-g; the excess is on M6 and M7 (metal spacing 1,082 against 80 on M6, end-of-line
       keep-out 702 against 36, shorts 445 against 61; V6 cut spacing 287 against 48), around the
       grid's single-cut stacks

Detailed routing took 35 min 49 s, 55 min 38 s, 44 min 19 s and 27 min 55 s for its first four passes
(18,221, 2,670, 1,730 and 61 markers) at fourteen threads, against 23 min 45 s, 32 min 54 s, 20 min 10 s
and 11 min 39 s (13,157, 1,806, 1,099 and 24 markers) for route-48-g. The single-cut stacks of the grid
thus slowed detailed routing by about half. The fifth and sixth passes left 5 markers each, and the
seventh was under way at 00:04 on 2026-12-21.

The run had not reached the repair stage when this session had to stop: the sign-off and the
project's checks of ``make signoff`` did not run, so this run gives no sign-off figure, and the
whole sign-off of a layout with gate clones, single-cut stacks and scan_out buffers is still to be made.
A next run should first cut the single cuts' cost to the router (a wider cut pitch on M6 and M7 read
1.44% / 2.01% in the trial at 0.16 um, against 1.40% / 1.91% at 0.12 um, and sign-off's own IR figure
for the grid was 0.6 points under the trial's on VSS).
