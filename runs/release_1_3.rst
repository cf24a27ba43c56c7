Run release-1.3: the RTL with the writeback limit and PF-1 to PF-5, signed off at the release bars
===============================================================================================

Release 1.3 is commit 235463f. Its two databases are those of run rtl-13-b (runs/rtl_13_a.rst,
section Run rtl-13-b): ``make gds eco THREADS=14`` built every stage of ``scc`` from the floorplan
on, and the kit update ECO ``scc_eco``, in the checkout /work/main with ``build/`` a folder under
/var/cache, from 00:52:25 to 02:33:07 on 2026-12-24, on the flow of commit 1600e15. The commits
from 1600e15 to 235463f change only documents, run records, ``runs/signoff.csv`` and
``signoff/pending``; no input of a stage changed, and ``make`` rebuilt no stage in the steps below.

In the same checkout on 2026-12-24:

1. The two record sign-offs of ``make record`` (``signoff run signoff/scc.toml --record`` and
   ``signoff/scc_eco.toml --record``, seven jobs each, side by side, 02:47 to 03:06). Both failed on
   one item alone: the pending rows of the die area, under which nothing failed any more (``remove
   the row``). Every other check passed. The figures went into ``runs/signoff.csv``, and the two
   rows left ``signoff/pending`` (commit 235463f).
2. ``make release THREADS=14 SIGNOFF_JOBS=12`` at 235463f, from 03:07:57 to 03:52:15 (44 min 18 s),
   with exit status 2: ``release-scc`` ended with status 1, because ``make check-power-up`` failed
   (below), and ``release-eco`` with status 0. No stage was rebuilt.

The layout pictures ``runs/scc_layout.png`` and ``runs/scc_eco_layout.png`` were drawn from the two
GDS files by ``flow/lib/picture.py``, as the final stage draws them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release bars (--release, into build/signoff/release_scc and release_scc_eco):
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-scc: end 03:47:24, status 1   (check-power-up FAILED)
   release-eco: end 03:52:15, status 0
   release: end 03:52:15, status 2

Each report at the release bars lists nothing as not run. ``record`` passed all 19 of its items for
each name (17 figures within their bounds of the committed ``runs/signoff.csv``). ``goals`` passed
five items for scc (release drain 8,218 cycles of at most 8,600, acquire 267 of 275, lookup 4,095
of 4,100, die 20,056 um² of 20,100, release at WB_LIMIT 16 15,934 of 16,377) and seven for scc_eco
(the same, and no cell moved or removed). ``frozen`` passed seven items for scc_eco against scc
(ports, logic, clock tree, placement, pins, pin order and outline, no change). The lock check passed
in all four reports. ``signoff/pending`` holds one row, the project's own ``check_power_up``, which
the sign-off does not judge.

The project's checks
--------------------

.. code-block:: text

   check-power-sources: the committed sources equal the floorplan's
   floorplan check: all passed (52.12% at the floorplan, 158.382 x 126.630 um, 1.2507:1)
   SCAN PASS  (scc and scc_eco: 11 chains on clk of 646 or 647 flops, 84 flops on pclk)
   FOURSTATE PASS, and both bad cases fail as they should
   check_power_up: seed 8: Assertion failed in scc_tb.dut.regs.read_once
   check_power_up: FAIL 1 of 40 random starts failed; assertion at seeds 8
   check_clock: PASS  (scc: insertion 258.6 / 210.7 / 191.9 ps, skew 63.9 / 59.2 / 64.3 ps)
   check_clock: PASS  (scc_eco: insertion 261.9 / 213.3 / 194.2 ps, skew 65.0 / 60.6 / 65.6 ps)
   check_vt: PASS  (scc 1,894 SLVT of 43,907, 4.3%; scc_eco 1,933, 4.4%)
   review_paths: PASS  (scc DR-6 +15.9, DR-10 +17.3, DR-11 +491.7 ps;
                        scc_eco +36.2, +22.2, +482.7 ps)
   check_banned: PASS  (scc_eco 43,907 instances of 83 cells), and its bad case fails as it should
   check-cases: the bad cases of check_clock, check_vt and review_paths fail as they should
   check-ir: PASS on scc and scc_eco at SS and FF; the bad case fails on IR as it should

``make check-power-up`` stops at its first failure, so its bad case did not run inside the release
run. It ran by hand after it (``scripts/check_power_up.sh tests/cases/power_up_old_disable.patch``)
and failed as it should, at 14 of 40 starts.

The power-up check's failure is the weakness already listed in ``signoff/pending`` before this run,
and not one of PF-1 to PF-5. With ``por_n`` and ``presetn`` released together after eight ``clk``
cycles, the ``clk`` side of the register file can carry out an access from the random ``pclk``
request flop before the APB reset has cleared it, and the bench's check ``read_once`` stops the run.
Eight ``clk`` cycles are less than the two ``pclk`` cycles that the Integration Notes ask of
``presetn``. A scratch copy of the bench outside the repository, with ``por_n`` held for four
``clk`` cycles and ``presetn`` two ``pclk`` edges longer (both within the Integration Notes),
failed as well, at seed 31 of 40 on ``read_steady``, so a legal power-on reset can start the same
phantom access. A second scratch copy, with ``por_n`` held until ``pclk`` had three rising edges
with ``presetn`` low, passed from all 40 starts; the Integration Notes now give that order as the
way to avoid it. The RTL is not changed for it in this release (Kaitaia-SCC Design Review, PF-6).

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
     - 0.7303% / 1.1129% (4.6 / 7.01 mV), 84.72 mW
     - 0.5919% / 0.9021% (4.14 / 6.32 mV), 85.18 mW
     - 0.5643% / 0.7869% (4.35 / 6.06 mV), 89.02 mW
   * - scc_eco
     - 0.7306% / 1.1132% (4.6 / 7.01 mV), 84.82 mW
     - 0.5920% / 0.9024% (4.14 / 6.32 mV), 85.30 mW
     - 0.5757% / 0.7953% (4.43 / 6.12 mV), 89.18 mW

Every figure is under the 1.8% aim. The worst point is state macro 0 at SS and TT; at FF it is now
a clock buffer near the block's south-west corner (VDD at ``clkbuf_1_0__f_tracker.entries[19].en``,
VSS at (13.77, 17.2) um), where release 1.2 read 0.51% and 0.76% at the state macro. The bad case,
fed at one point of each rail (``tests/cases/scc_ir_one_site.toml``), read 29.8% on VDD and 20.5%
on VSS and failed on IR.

Against release 1.2, for the database handed off
------------------------------------------------

Release 1.2's figures are run release-1.2's on ``scc_wb_limit`` (runs/release_1_2.rst); release
1.3's are this run's on ``scc_eco``, at the release bars, with ``make check-ir`` and the project's
checks. Slack, slew, insertion and skew are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, scc_wb_limit
     - release 1.3, scc_eco
   * - IR drop SS (0.63 V), VDD / VSS
     - 0.73% / 1.12% (84.77 mW)
     - 0.73% / 1.11% (84.82 mW)
   * - IR drop TT (0.70 V), VDD / VSS
     - 0.59% / 0.90% (85.11 mW)
     - 0.59% / 0.90% (85.30 mW)
   * - IR drop FF (0.77 V), VDD / VSS
     - 0.51% / 0.76% (88.75 mW)
     - 0.58% / 0.80% (89.18 mW)
   * - setup SS / TT / FF
     - +17.0 / +141.1 / +207.9
     - +19.8 / +149.3 / +214.2
   * - hold SS / TT / FF (both modes)
     - +23.4 / +15.4 / +8.0
     - +19.5 / +16.8 / +9.2 (FF on ``lookup.match_tag[17]`` into the scan input of
       ``lookup.a_tag[8]``)
   * - shift setup SS
     - +427.9
     - +430.9
   * - insertion SS / TT / FF (``check_clock``)
     - 259.9 / 207.1 / 180.3
     - 261.9 / 213.3 / 194.2
   * - skew SS / TT / FF
     - 56.5 / 50.6 / 48.7
     - 65.0 / 60.6 / 65.6
   * - worst slew at SS (limit 320)
     - 275.0
     - 281.1
   * - clock slew at TT (limit 60)
     - 46.9
     - 28.6
   * - port registers from the mean clock arrival at SS (bound 55.6)
     - 37.1
     - 30.8
   * - cells placed at the end, SLVT share
     - 44,469, 5.3% (2,346)
     - 43,907, 4.4% (1,933)
   * - synthesized cells (the sign-off's count)
     - 38,239 (the patched copy)
     - 37,605
   * - wire length, vias
     - 357,076 um, 516,631
     - 350,411 um, 503,996
   * - changes against the database before the kit update
     - (a functional ECO on release 1.1's layout: 844 cells added, 399 removed)
     - 39 cells resized (38 flavour swaps for setup, 1 by the slew step); no cell added, removed
       or moved; no net rerouted
   * - detailed routing, fourteen threads
     - 1 h 40 min 59 s (the ECO's router)
     - 1 h 19 min 41 s (router, scc, run rtl-13-b)
   * - bench: lookup, release drain, acquire (cycles, WB_LIMIT 0)
     - 4,095, 8,219, 267
     - 4,095, 8,218, 267
   * - release drain at WB_LIMIT 16 (cycles)
     - 15,934
     - 15,934
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - review paths DR-6, DR-10, DR-11 at SS
     - +25.9, +55.1, +518.6
     - +36.2, +22.2, +482.7

- Skew rose from 56.5 to 65.0 ps at SS (limit 80) and insertion at FF from 180.3 to 194.2 ps
  (limit 350). The earliest sinks are the tracker's (``tracker.order``, ``burst_queue_count``),
  the latest ``tracker.entries[44]`` at SS; the cause was not traced further in this run.
- Hold at FF is +9.2 ps (+8.0 in release 1.2); both levels keep it under 10 ps.
- DR-10, the U stage into the state macros, is +22.2 ps against +55.1 ps, and DR-11 +482.7 ps;
  both rest on the macros' typical-only views.
- The timing models' clock-to-output of ``axi_awvalid`` at the smallest load reads 562.7 ps at SS,
  425.4 ps at TT and 351.0 ps at FF (release 1.2: 498.5, 378.8 and 315.4 ps). Its path runs from
  the flop ``power_on_reset_n`` through four gates and two buffers to the port; the port budget of
  the fabric (610 ps) holds, with +95.7 ps at SS in OpenROAD on the routed, extracted database, and
  the sign-off's worst output setup at SS is +73.3 ps (``axi_bready``).

Hand-off views
--------------

``make eco-views`` wrote the views of ``scc_eco`` into ``build/scc_eco/views`` during the release
run: ``scc.gds``, ``scc.lef``, ``scc.v``, ``scc.spef``, ``scc_func.sdc``, ``scc_shift.sdc``,
``scc_SS.lib``, ``scc_TT.lib``, ``scc_FF.lib`` and ``scc_pins.csv``, each timing model in a session of
its own. These are the views that release 1.3 hands off. Release 1.2's views were not at hand on
this machine, so they were not compared file by file. Instead, the die, every pin box (layer and
place, 897 boxes) and the place and orientation of the ten macros were read from this run's
``scc_eco`` database and from a floorplan built by commit e5bcf57's flow in a scratch clone, whose
outline, pins and macros release 1.1 and 1.2 hand off: they are identical line for line.

Not run
-------

- The Murphi models are not part of ``make release``, since they do not read the layout.
  ``make model`` ran in the same checkout after the release run (``rumur`` from Debian installed
  for it), from 03:53 to 03:56: the message model (2,711,824 states in 63 s), the pipeline model
  (725,674 in 8 s) and the limit model (1,916,442 in 96 s) ended with no error and no deadlock,
  with release 1.2's state counts.
- The sign-off's DRC ran its deck on 42 of the die's 208 windows, as in every run; the stock
  classes' markers are not judged.
- The sign-off's netlist comparison runs with ``scan_en`` and ``scan_mode`` at 0; the twelve scan
  outputs are left to the scan shift simulation. 1,296 of its 22,743 compare points (the tag macros'
  ``wd_in[33]`` among them) rest on 20,000 random cycles, not on a proof.
- There is no LVS deck for the kit: the sign-off traced the GDS's metal and vias to the cells' pins
  and extracted no device.
- Hold into the macros, DR-10, DR-11 and the macros' power rest on typical-only macro views and
  are estimates.
- This is not one ``make release`` from an empty ``build/``: the databases came from run rtl-13-b in
  the same checkout, built at commit 1600e15, whose stage inputs equal 235463f's.
