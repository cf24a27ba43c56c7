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
thus slowed detailed routing by about half. The fifth and sixth passes left 5 markers each and the
seventh none: detailed routing was clean after 3 h 16 min at fourteen threads (1 h 38 min for
route-48-g), with no antenna violation.

On the extracted wires (OpenROAD, the repair stage's own report):

.. code-block:: text

   routed, extracted
   SS setup: wns -19.9 ps, tns -79.4 ps
   SS hold: wns 20.7 ps, tns 0.0 ps
   FF hold: wns 8.1 ps, tns 0.0 ps
   SS clk: 7102 sinks, insertion 242.8 ps, skew 53.3 ps
   FF clk: 7102 sinks, insertion 168.5 ps, skew 45.5 ps
   [INFO FLW-0224] round 0: 9 endpoints under the margin, 57 cells to the faster flavour
   after the swaps
   SS setup: wns 10.0 ps, tns 0.0 ps

Skew fell from 72.3 ps (route-48-g) to 53.3 ps at SS and the latest sink from 267.5 to 242.8 ps,
with the gate clones. The final stage (OpenROAD, extracted) read:

.. code-block:: text

   SS setup: wns 23.1 ps, tns 0.0 ps
   SS hold: wns 28.8 ps, tns 0.0 ps
   FF setup: wns 216.5 ps, tns 0.0 ps
   FF hold: wns 8.1 ps, tns 0.0 ps
   SS clk: 765 port registers, worst 22.3 ps from the mean of 215.9 ps, 0 over 30 ps

The layout picture in runs/scc_layout.png is this run's. The sign-off of ``make signoff`` started at
00:18 on 2026-12-21 and was still running when this session had to stop, so the project's checks did
not run. The checks that had reported by then are below; the others, among them clocks, drc, lvs and
slack, have no result from this run.

A next run should also cut the single cuts' cost to the router: a cut pitch of 0.16 um on M6 and
M7 read 1.44% / 2.01% in the trial against 1.40% / 1.91% at 0.12 um, and sign-off's own IR figure
for the grid of route-48-h was 0.6 points under the trial's on VSS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  crossings    7 of 7 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  corners      11 of 11 items passed, 178 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  macros       11 of 11 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 372 s

Reported at 00:33, before the stop:

.. code-block:: text

   PASS  power        4 of 4 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 731 s
   PASS  constrained  19 of 19 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 732 s
   PASS  sdc          23 of 23 items passed, 735 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 839 s

So on this layout sign-off passed timing in both modes at SS, TT and FF (its hold reports read
+28.8, +19.2 and +8.1 ps at SS, TT and FF), the clock checks with the clock slew at TT (the gate
clones), the scan_out port buffers (electrical), LVS, equivalence with the gate clones, power, IR
drop and the gate-level runs. DRC, routing and the RTL comparison had not reported when the session
stopped, so the pad widths on M6 and M7 are still unjudged and the run has no verdict.
