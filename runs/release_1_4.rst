Run release-1.4: the mends of PF-6 and PF-4, signed off at the release bars
==========================================================================

Release 1.4 is commit ee40a89. Its two databases are those of run rtl-14-c (runs/rtl_14_c.rst):
``make gds eco THREADS=14`` built every stage of ``scc`` from synthesis, and the kit update ECO
``scc_eco``, in the checkout /work/main with ``build/`` a folder under /var/cache, from 15:20:19 to
16:56:28 on 2026-12-24. The RTL's checks changed after the run had synthesized (commit 3ef6412);
they are left out of synthesis, and the release run's synthesis gave the same netlist byte for byte
(sha256 936d7893...). The commits from 3ef6412 to ee40a89 change the testbench, documents, run
records, ``runs/signoff.csv`` and ``signoff/pending``; the flow commit c937033 was in place when
its stages ran.

In the same checkout on 2026-12-24:

1. The two record sign-offs (``signoff run signoff/scc.toml --record`` and ``signoff/scc_eco.toml
   --record``, seven jobs each, side by side, 17:01 to 17:37). Both failed only on the rows that
   ``signoff/pending`` still held, under which nothing failed any more (``remove the row``). Every
   other check passed. The figures went into ``runs/signoff.csv``, and the rows left
   ``signoff/pending``, which is empty (commit ee40a89).
2. ``make release THREADS=14 SIGNOFF_JOBS=12`` at ee40a89, from 17:37:52 to 18:41:46 (1 h 3 min
   54 s), with exit status 0. Synthesis ran again and gave the same netlist; no other stage was
   rebuilt.
3. ``make model`` after the release run, from 18:36 to 18:41 at two threads.

The layout pictures ``runs/scc_layout.png`` and ``runs/scc_eco_layout.png`` were drawn from the two
GDS files by ``flow/lib/picture.py`` in run rtl-14-c's final stages.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release bars (--release, into build/signoff/release_scc and release_scc_eco):
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-scc: end 18:35:17, status 0
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-eco: end 18:41:46, status 0
   release: end 18:41:46, status 0

Each report at the release bars lists nothing as not run. ``record`` passed all 19 of its items for
each name. ``goals`` passed five items for scc (release drain 8,218 cycles of at most 8,600, acquire
267 of 275, lookup 4,095 of 4,100, die 20,056 um² of 20,100, release at WB_LIMIT 16 15,934 of
16,377) and seven for scc_eco (the same, and no cell moved or removed). ``frozen`` passed seven
items for scc_eco against scc (ports, logic, clock tree, placement, pins, pin order and outline, no
change). ``equiv`` proved all 427 outputs, 7,204 registers and 652 macro inputs equal to the
synthesized netlist on both levels. The lock check passed in all four reports.

The project's checks
--------------------

.. code-block:: text

   power_sources: 390 VDD and 270 VSS points; the committed sources equal the floorplan's
   floorplan check: all passed (52.15% at the floorplan)
   SCAN PASS  (scc and scc_eco: 11 chains on clk of 647 or 648 flops, 82 flops on pclk)
   FOURSTATE PASS, and both bad cases fail as they should
   check_power_up: PASS 600 of 600 random starts
   check_power_up: FAIL (power_up_apb_reset_plain) 7 of 600 random starts failed   (bad case)
   check_power_up: FAIL (power_up_old_disable) 290 of 600 random starts failed     (bad case)
   check_clock: PASS  (scc: insertion 253.8 / 203.0 / 178.0 ps, skew 63.3 / 56.8 / 54.9 ps)
   check_clock: PASS  (scc_eco: insertion 256.1 / 204.8 / 179.5 ps, skew 63.4 / 57.0 / 55.1 ps)
   check_vt: PASS  (scc 1,792 SLVT of 43,697, 4.1%; scc_eco 1,818, 4.2%)
   review_paths: PASS  (scc DR-6 +26.7, DR-10 +47.4, DR-11 +437.1 ps;
                        scc_eco +16.2, +27.1, +431.0 ps)
   check_banned: PASS  (scc_eco 43,697 instances of 84 cells), and its bad case fails as it should
   check-cases: the bad cases of check_clock, check_vt and review_paths fail as they should
   check-ir: PASS on scc and scc_eco at SS and FF; the bad case fails on IR as it should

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
     - 0.7310% / 1.1116% (4.6 / 7.0 mV), 84.19 mW
     - 0.5926% / 0.9020% (4.15 / 6.31 mV), 84.57 mW
     - 0.5625% / 0.7527% (4.33 / 5.8 mV), 88.00 mW
   * - scc_eco
     - 0.7311% / 1.1119% (4.61 / 7.0 mV), 84.29 mW
     - 0.5927% / 0.9021% (4.15 / 6.32 mV), 84.69 mW
     - 0.5679% / 0.7530% (4.37 / 5.8 mV), 88.15 mW

Every figure is under the 1.8% aim. The worst point is state macro 0, but on VDD at FF a clock
buffer west of centre (``clkbuf_3_2_0_clk``, at 32.8, 93.2 um). The bad case, fed at one point of
each rail (``tests/cases/scc_ir_one_site.toml``), read 29.7% on VDD and 20.4% on VSS and failed on
IR.

Against release 1.3, for the database handed off
------------------------------------------------

Both columns are the release runs' figures on ``scc_eco`` at the release bars, with
``make check-ir`` and the project's checks. Slack, slew, insertion and skew are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup SS / TT / FF
     - +19.8 / +149.3 / +214.2
     - +12.8 / +147.5 / +217.9
   * - hold SS / TT / FF (both modes)
     - +19.5 / +16.8 / +9.2
     - +22.3 / +17.6 / +10.7
   * - shift setup SS
     - +430.9
     - +398.3
   * - insertion SS / TT / FF (``check_clock``)
     - 261.9 / 213.3 / 194.2
     - 256.1 / 204.8 / 179.5
   * - skew SS / TT / FF
     - 65.0 / 60.6 / 65.6
     - 63.4 / 57.0 / 55.1
   * - port registers from the mean clock arrival, worst corner (bound 55.6)
     - 30.8 (SS)
     - 31.0 (FF)
   * - worst slew at SS / FF (limit 320)
     - 281.1 / 290.0
     - 260.5 / 254.0
   * - clock slew at TT (limit 60)
     - 28.6
     - 25.9
   * - IR drop SS, VDD / VSS
     - 0.73% / 1.11%
     - 0.73% / 1.11%
   * - IR drop FF, VDD / VSS
     - 0.58% / 0.80%
     - 0.57% / 0.75%
   * - cells placed at the end, SLVT share
     - 43,907, 4.4% (1,933)
     - 43,697, 4.2% (1,818)
   * - synthesized cells (the sign-off's count)
     - 37,605
     - 37,639
   * - wire length, vias
     - 350,411 um, 503,996
     - 346,737 um, 503,604
   * - changes against the database before the kit update
     - 39 cells resized, no cell added, removed or moved, no net rerouted
     - 26 cells resized, no cell added, removed or moved, no net rerouted
   * - bench: lookup, release drain, acquire, release at WB_LIMIT 16 (cycles)
     - 4,095, 8,218, 267, 15,934
     - 4,095, 8,218, 267, 15,934
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - review paths DR-6, DR-10, DR-11 at SS
     - +36.2, +22.2, +482.7
     - +16.2, +27.1, +431.0

- Setup at SS is +12.8 ps on scc_eco and +6.0 ps on scc, against +19.8 and +8.3 ps in release 1.3.
- DR-6 (``axi_wready`` to a staging slot's clock gate enable) is +16.2 ps against +36.2 ps; DR-10
  and DR-11 rest on the macros' typical-only views.
- The timing models' clock-to-output of ``axi_awvalid`` at the smallest load reads 510.8 ps at SS,
  388.0 ps at TT and 321.6 ps at FF (release 1.3: 562.7, 425.4 and 351.0 ps), each model written in
  a session of its own, within the fabric's port budget of 610 ps.

Hand-off views
--------------

``make eco-views`` wrote the views of ``scc_eco`` into ``build/scc_eco/views`` during the release
run: ``scc.gds``, ``scc.lef``, ``scc.v``, ``scc.spef``, ``scc_func.sdc``, ``scc_shift.sdc``,
``scc_SS.lib``, ``scc_TT.lib``, ``scc_FF.lib`` and ``scc_pins.csv``. These are the views that
release 1.4 hands off. The outline is release 1.3's (158.382 x 126.630 um, read by ``make
check_floorplan``), and the pins and macro places come from the same floorplan settings; the views
were not compared file by file with release 1.3's.

Not run
-------

- The sign-off's DRC ran its deck on 42 of the die's 208 windows, as in every run; the stock
  classes' markers are not judged.
- The sign-off's netlist comparison runs with ``scan_en`` and ``scan_mode`` at 0; the twelve scan
  outputs are left to the scan shift simulation.
- There is no LVS deck for the kit: the sign-off traced the GDS's metal and vias to the cells' pins
  and extracted no device.
- Hold into the macros, DR-10, DR-11 and the macros' power rest on typical-only macro views and
  are estimates.
- This is not one ``make release`` from an empty ``build/``: the databases came from run rtl-14-c in
  the same checkout.
