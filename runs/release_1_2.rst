Run release-1.2: one make release on a clean checkout
=====================================================

A fresh clone of the repository at commit e5bcf57 in a folder of its own under /var/cache, with
``build/`` an empty folder under /var/cache, on 2026-12-23. ``make release THREADS=14
SIGNOFF_JOBS=12`` ran there once, from 04:52:48, with no stage built beforehand. It built every
stage of ``scc`` from the RTL to the GDS, the kit update ECO (``scc_eco``) and the writeback limit
ECO (``scc_wb_limit``), and ran the three sign-offs, the project's checks, the hand-off views,
``make check-ir`` and the three sign-offs at the release bars, in three parts side by side, one
for each database, each starting once its database was built. It ended at 09:00:44 with exit status
0, after 4 h 7 min 56 s of wall time.

The only other work on the machine, all at the lowest priority, was a two-job ``signoff run --only
equiv`` on another database (see Not run) from 04:55 to 05:02, and the comparisons of each finished
layout with the earlier runs' (below). The layout pictures that the final
stages drew in the checkout equal the committed ones byte for byte (``git status`` clean).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - from, wall time
     - against earlier runs
   * - synthesis of ``scc`` and of the patched copy, side by side
     - 04:52:48, 51 s and 56 s
     - ``scc``'s ``1_synth.v`` bit-identical to release 1.1's and release 1.0's (sha256
       84b25cb6...); the patched copy's bit-identical to run wb-limit-c's
   * - floorplan and grid
     - 04:53:39, 10 s and 30 s
     -
   * - global placement and placement
     - 04:54:20, 1 min 44 s and 1 min 5 s
     -
   * - clock tree
     - 04:57:10, 2 min 36 s
     -
   * - global route
     - 04:59:46, 7 min 39 s
     -
   * - detailed route of ``scc``
     - 05:07:26, 1 h 16 min 16 s of stage; the router's own count 1 h 14 min 49 s
     - 15,799, 2,538, 1,910, 51, 10, 2, 2 and 0 markers after its eight passes (route-48-m's record
       gives 12,000, 2,319, 1,760 and 49 for the first four), 348,475 um of wire and 505,959 vias
       as in release 1.1
   * - repair stage and final stage of ``scc``
     - 06:23:42, 2 min 19 s and 43 s
     - the same 30 swaps as release 1.1
   * - kit update ECO (``scc_eco``: repair, slew step, swaps, final stage)
     - 06:26:45, 4 min 4 s
     - the same 62 swaps; setup at SS -14.1 ps before them and +19.3 ps after (OpenROAD, extracted)
   * - writeback limit ECO: comparison of the netlists and the patch (``flow/lib/eco_patch.py``)
     - 06:30:49, 4 min 45 s
     - ``patch.tcl`` and the reference netlist byte-identical to run wb-limit-c's: 253 changed
       endpoints, 653 gates and 78 inverters copied
   * - writeback limit ECO: patch, placement and repair, incremental global route
     - 06:35:34, 1 min 52 s and 2 min 54 s
     - the same figures as wb-limit-c, line for line
   * - writeback limit ECO: detailed route
     - 06:40:22, 1 h 43 min 48 s of stage; the router's own count 1 h 40 min 59 s
     - the same markers after every pass as wb-limit-c (17,550 to 0 in 17 passes), 357,076 um of
       wire and 516,631 vias; slower than wb-limit-c's 1 h 26 min 48 s, since its first 40 minutes
       shared the machine with the sign-offs of ``scc`` and ``scc_eco``
   * - writeback limit ECO: repair stage and final stage
     - 08:24:10, 1 min 56 s and 39 s
     - the same 171 swaps as wb-limit-c

The three layouts are those already recorded: ``scc`` and ``scc_eco`` have the same
``6_final.v`` and ``6_final.def`` byte for byte, the same ``6_final.spef`` but for its date line
and GDS files identical in content by KLayout's layout comparison (``LayoutDiff``), as this
machine's earlier rebuild of release 1.1, whose sign-off matched release 1.1's record; and
``scc_wb_limit`` is run wb-limit-c's layout by the same comparisons (runs/wb_limit_c.rst).

Sign-offs and checks
--------------------

.. list-table::
   :header-rows: 1

   * - part, step
     - from
     - wall time
   * - scc: ``signoff run signoff/scc.toml`` (twelve jobs)
     - 06:27:36
     - 16 min 39 s
   * - scc: the project's checks (power sources, floorplan and scan, scan shift, four-state reset
       with its bad cases, power-up from 40 random starts with its bad case, clock, SLVT share,
       review paths, the checks' bad cases)
     - 06:44:15
     - 7 min 38 s
   * - scc: ``signoff run signoff/scc.toml --release``
     - 06:51:53
     - 24 min 27 s
   * - scc_eco: ``signoff run signoff/scc_eco.toml``
     - 06:31:48
     - 16 min 41 s
   * - scc_eco: the project's checks (banned cells with its bad case, scan shift, clock, SLVT share,
       review paths) and the hand-off views (``make eco-views``)
     - 06:48:29
     - 10 min 17 s
   * - scc_eco: ``signoff run signoff/scc_eco.toml --release``
     - 06:58:46
     - 21 min 44 s
   * - scc_wb_limit: ``signoff run signoff/scc_wb_limit.toml``
     - 08:27:27
     - 10 min 13 s
   * - scc_wb_limit: the project's checks (banned cells, scan shift, clock, SLVT share, review
       paths, ``make wb-reference-check``), the hand-off views (``make wb-limit-views``) and
       ``make check-ir`` (SS and FF on all three databases, and the bad case)
     - 08:37:40
     - 12 min 13 s (``make check-ir`` 4 min 47 s of it, from 08:45:03)
   * - scc_wb_limit: ``signoff run signoff/scc_wb_limit.toml --release``
     - 08:49:53
     - 10 min 47 s

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_wb_limit: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release bars (--release, into build/signoff/release_scc, release_scc_eco and
   release_scc_wb_limit):
   SIGNOFF PASS scc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_wb_limit: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release-scc: end 07:16:25, status 0
   release-eco: end 07:20:36, status 0
   release-wb: end 09:00:44, status 0
   release: end 09:00:44, status 0

Each report at the release bars lists nothing as not run. ``record`` passed all its items for
each name at both bars: 18 for scc and scc_eco (16 figures each within its bound of the committed
``runs/signoff.csv``) and 19 for scc_wb_limit (17 figures). ``goals`` passed four items for scc
(release drain 8,219 cycles, acquire 267, lookup 4,095, die 20,056 um2 of at most 20,100), six for
scc_eco (the same, and no cell moved or removed) and eight for scc_wb_limit (the four, cells_moved
0, cells_added 844 of at most 1,000, cells_removed 399 of at most 400, release_limit16_cycles
15,934 of at most 16,377). ``frozen`` passed seven items for scc_eco and for scc_wb_limit, the
latter with its ``except`` list of the 399 swept cells and the 38 new flops. ``signoff/pending``
was empty, and the project has no ``tb/pending``.

The lock check is not applicable in every one of the six reports, where it passed in release
1.1's: the sign-off compares the project's copy of the locked limits with the customer's lock only
where that lies beside the checkout, and this clone's folder had none. The project's copy in the
clone is that of commit e5bcf57; ``signoff lock`` in the same checkout after the run, with the lock put beside it for that command only, passed (``LOCK PASS``: 0 of 1 locked files missing or changed).

Every project check passed:

.. code-block:: text

   check-power-sources: the committed sources equal the floorplan's
   floorplan check: all passed
   SCAN PASS  (scc and scc_eco: 11 chains on clk of 644 or 645 flops, 72 flops on pclk;
               scc_wb_limit: 11 chains on clk of 645 to 647 flops, 84 flops on pclk)
   FOURSTATE PASS, and both bad cases fail as they should
   check_power_up: PASS 40 of 40 random starts
   check_power_up: bad case tests/cases/power_up_old_disable.patch fails as it should (13 of 40)
   check_clock: PASS  (scc: insertion 255.5 / 203.8 / 177.7 ps, skew 56.2 / 50.4 / 48.5 ps)
   check_clock: PASS  (scc_eco: insertion 259.3 / 206.8 / 180.3 ps, skew 57.3 / 51.4 / 49.5 ps)
   check_clock: PASS  (scc_wb_limit: insertion 259.9 / 207.1 / 180.3 ps, skew 56.5 / 50.6 / 48.7 ps)
   check_vt: PASS  (scc 2,104 SLVT of 44,024, 4.8%; scc_eco 2,166, 4.9%; scc_wb_limit 2,346 of
             44,469, 5.3%)
   review_paths: PASS  (scc DR-6 +36.3, DR-10 +34.2, DR-11 +520.5 ps; scc_eco +28.1, +38.7,
                 +517.2 ps; scc_wb_limit +25.9, +55.1, +518.6 ps)
   check_banned: PASS  (scc_eco 44,024 instances of 89 cells; scc_wb_limit 44,469 of 102), and
                 its bad case fails as it should
   wb-reference-check: 8,635 of 8,635 endpoints proved equal; release 1.1's netlist fails as it
                       should (8,382 proved, 215 not proved, 38 without a counterpart)
   check-ir: PASS on scc, scc_eco and scc_wb_limit at SS and FF; the bad case fails on IR as it should

The writeback limit ECO
-----------------------

The stage's figures are run wb-limit-c's, line for line (runs/wb_limit_c.rst has its tool lines).

.. code-block:: text

   spef_merge: eco_parasitics_SS.spef: 43983 nets extracted, 429 changed and 775 new nets
   estimated, 399 removed nets left out
   held for the resizer: 44011 nets and 46847 start cells
   patched, placed
   SS setup: wns -52.4 ps, tns -647.0 ps
   FF hold: wns -26.3 ps, tns -190.4 ps
   patched, placed, after repair
   SS setup: wns 14.5 ps, tns 0.0 ps
   FF hold: wns 8.4 ps, tns 0.0 ps
   routed, extracted
   SS setup: wns -53.7 ps, tns -1696.4 ps
   [INFO FLW-0224] round 0: 70 endpoints under 0 ps, 171 cells to the faster flavour
   [INFO FLW-0224] round 1: 0 endpoints under 5 ps, 0 cells to the faster flavour
   after the swaps
   SS setup: wns 16.4 ps, tns 0.0 ps
   FF hold: wns 7.6 ps, tns 0.0 ps

Patch size: 38 new scan flops (26 on ``clk``, 12 on ``pclk``), 653 copied gates and 78 inverters,
repair buffers 11 (slew and capacitance), 2 (setup), 61 (hold) and 1 (the stage's own hold buffer);
the sign-off counts 844 cells added, 399 removed, 69 resized, 0 moved and 24,404 nets rerouted.
Detailed routing of the ECO: 1 h 40 min 59 s (router) at fourteen threads.

Changed paths (``scripts/wb_paths.tcl`` on this run's databases, after the run):

.. list-table::
   :header-rows: 1

   * - paths
     - routed, before the repair stage
     - final
   * - changed endpoints, setup SS
     - -53.7 ps (``lookup.u_same_set_previous`` to state macro 1's ``wdata_in[60]``)
     - +18.0 ps (``lookup.history_valid`` to state macro 1's ``wdata_in[12]``)
   * - U stage into them (WL-1), setup SS
     - -53.7 ps (the same path)
     - +55.1 ps (``lookup.u_same_set_previous`` to ``wdata_in[12]``)
   * - changed endpoints, setup FF
     - +413.4 ps
     - +436.1 ps
   * - changed endpoints, hold SS and FF
     - +47.9 and +14.7 ps (``apb_pwdata[10]`` to ``regs.limit_wdata_q[2]``)
     - +47.9 and +14.7 ps
   * - U stage into them, hold SS and FF
     - +74.0 and +15.0 ps (``lookup.u_op[2]`` to ``bank_lk_retry``)
     - +74.0 and +15.0 ps

These equal run wb-limit-c's.

Static IR drop
--------------

The sign-off's own ``power`` and ``ir`` checks: at TT inside each sign-off, and at SS and FF by
``make check-ir``, each into its own folder.

.. list-table::
   :header-rows: 1

   * - database
     - SS (0.63 V), VDD / VSS
     - TT (0.70 V), VDD / VSS
     - FF (0.77 V), VDD / VSS
   * - scc
     - 0.7302% / 1.1146% (4.6 / 7.02 mV), 84.73 mW
     - 0.5916% / 0.9037% (4.14 / 6.33 mV), 85.09 mW
     - 0.5129% / 0.7548% (3.95 / 5.81 mV), 88.73 mW
   * - scc_eco
     - 0.7303% / 1.1151% (4.6 / 7.03 mV), 84.84 mW
     - 0.5917% / 0.9040% (4.14 / 6.33 mV), 85.22 mW
     - 0.5136% / 0.7552% (3.96 / 5.81 mV), 88.89 mW
   * - scc_wb_limit
     - 0.7305% / 1.1151% (4.6 / 7.03 mV), 84.77 mW
     - 0.5919% / 0.9040% (4.14 / 6.33 mV), 85.11 mW
     - 0.5121% / 0.7552% (3.94 / 5.81 mV), 88.75 mW

scc and scc_eco read release 1.1's figures. Every figure is under the 1.8% aim on both rails at
every corner; the worst VSS point is state macro 0 at every corner. The bad case, fed at one point
of each rail (``tests/cases/scc_ir_one_site.toml``), read 29.8% on VDD and 20.5% on VSS and failed
on IR.

Against release 1.1, for the database handed off
------------------------------------------------

Release 1.1's figures are run release-1.1's on ``scc_eco`` (runs/release_1_1.rst), the database
that it hands off; release 1.2's are this run's on ``scc_wb_limit``, the database that it hands
off, at the release bars, with ``make check-ir`` and the project's checks. Slack, slew, insertion
and skew are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, scc_eco
     - release 1.2, scc_wb_limit
   * - IR drop SS (0.63 V), VDD / VSS
     - 0.73% / 1.12% (84.84 mW)
     - 0.73% / 1.12% (84.77 mW)
   * - IR drop TT (0.70 V), VDD / VSS
     - 0.59% / 0.90% (85.22 mW)
     - 0.59% / 0.90% (85.11 mW)
   * - IR drop FF (0.77 V), VDD / VSS
     - 0.51% / 0.76% (88.89 mW)
     - 0.51% / 0.76% (88.75 mW)
   * - setup SS / TT / FF
     - +20.2 / +141.4 / +208.7
     - +17.0 / +141.1 / +207.9
   * - hold SS / TT / FF (both modes)
     - +25.1 / +17.0 / +9.1 (FF an estimate, into a tag macro's address)
     - +23.4 / +15.4 / +8.0 (FF into ``lookup.a_scope[0]`` from ``xbar_req_scope[0]``)
   * - shift setup SS
     - +447.2
     - +427.9
   * - insertion SS / TT / FF (``check_clock``)
     - 259.3 / 206.8 / 180.3
     - 259.9 / 207.1 / 180.3
   * - skew SS / TT / FF
     - 57.3 / 51.4 / 49.5
     - 56.5 / 50.6 / 48.7
   * - worst slew at SS (limit 320)
     - 283.8
     - 275.0
   * - clock slew at TT (limit 60)
     - 33.0
     - 46.9 (``lookup.match_ways[3]``)
   * - port registers from the mean clock arrival at SS (bound 55.6)
     - 37.8
     - 37.1
   * - cells placed at the end, SLVT share
     - 44,024, 4.9% (2,166)
     - 44,469, 5.3% (2,346)
   * - synthesised cells (the sign-off's count)
     - 37,470
     - 38,239 (the patched copy)
   * - wire length, vias
     - 348,475 um, 505,959
     - 357,076 um, 516,631
   * - changes against the start database
     - 62 flavour swaps; no cell added, removed or moved; no net rerouted
     - 844 cells added, 399 removed, 69 resized, 0 moved; 24,404 nets rerouted
   * - detailed routing, fourteen threads
     - none (the kit update ECO swaps flavours only)
     - 1 h 40 min 59 s (router; 1 h 26 min 48 s in wb-limit-c)
   * - bench: lookup, release drain, acquire (cycles, WB_LIMIT 0)
     - 4,095, 8,219, 267
     - 4,095, 8,219, 267
   * - release drain at WB_LIMIT 16 (cycles)
     - (no such field)
     - 15,934
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - review paths DR-6, DR-10, DR-11 at SS
     - +28.1, +38.7, +517.2
     - +25.9, +55.1, +518.6

- Setup at SS is +17.0 ps against +20.2 ps, on an untouched path (``axi_wready`` to a clock gate's
  enable in the data path); the changed paths end at +18.0 ps after the repair stage's 171 swaps.
- Hold at FF is +8.0 ps against +9.1 ps, on ``xbar_req_scope[0]`` into ``lookup.a_scope[0]``,
  which the ECO did not touch; hold into the 253 changed endpoints is +14.7 ps at FF.
- The clock slew at TT rose from 33.0 to 46.9 ps (limit 60), at ``lookup.match_ways[3]``'s clock
  pin; the cause was not traced in this run.

Hand-off views
--------------

``make wb-limit-views`` wrote the views of the writeback limit database into
``build/scc_wb_limit/views``: ``scc.gds``, ``scc.lef``, ``scc.v``, ``scc.spef``, ``scc_func.sdc``,
``scc_shift.sdc``, ``scc_SS.lib``, ``scc_TT.lib``, ``scc_FF.lib`` and ``scc_pins.csv``. These are
the views that release 1.2 hands off. Against the views written from run wb-limit-c's database:
the abstract, netlist, pin order and three timing models are identical, the SPEF differs only in
its date line, the GDS only in its time stamp (the database's GDS is identical in content), and
each SDC file in its date line and the order of two derate lines. The abstract and the pin order are
also byte-identical to those that ``make eco-views`` wrote from ``scc_eco`` in this run, so the
block's outline, pins and pin order are release 1.1's. Each timing model was written in a session
of its own; the clock-to-output of ``axi_awvalid`` at the smallest load reads 498.5 ps at SS,
378.8 ps at TT and 315.4 ps at FF.

Not run
-------

- The Murphi models are not part of ``make release``, since they do not read the layout.
  ``make model`` ran in the same checkout after the release run and passed: 2,711,824 states of
  the message model in 75 s, 725,674 states of the pipeline model in 10 s and 1,916,442 states of
  the limit model in 113 s, with no error and no deadlock (3 min 30 s in all; ``rumur`` from Debian
  was installed for it).
- The sign-off's DRC ran its deck on 42 of the die's 208 windows, as in every run; the stock
  classes' markers are not judged.
- The sign-off's netlist comparison runs with ``scan_en`` and ``scan_mode`` at 0; the twelve scan
  outputs are left to the scan shift simulation.
- There is no LVS deck for the kit: the sign-off traced the GDS's metal and vias to the cells' pins
  and extracted no device.
- Hold into the macros, DR-10, DR-11 and the macros' power rest on typical-only macro views and
  are estimates.
- ``scc_wb_limit`` is compared with the reference netlist (release 1.1's netlist with the patch),
  which ``make wb-reference-check`` proves equal to the patched copy's netlist. The sign-off's
  equivalence check of run wb-limit-c's database, which is this run's layout, against the patched
  copy's own netlist (``signoff run --only equiv`` with ``files.synth`` changed in a scratch
  configuration outside the repository, signoff 1.6d, before this run's detailed routing) ended in
  an error: 4 of 6 items passed, and 2 of 7,200 registers' next states
  (``wb_data.staging[0].data[191]`` and ``wb_data.staging[1].data[191]``) and 8 of 652 macro
  inputs (the eight tag macros' ``wd_in[33]``) were undecided.
