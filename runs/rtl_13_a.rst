Run rtl-13-a: the RTL with the writeback limit and the port fixes, laid out from synthesis
==========================================================================================

The first layout of the RTL that holds the writeback limit (until then a functional ECO on release
1.1's layout) and the fixes PF-1 to PF-4 of Kaitaia-SCC Design Review, with the kit update's raised
wire estimates (PF-5). ``make gds eco THREADS=14`` ran in one checkout on 2026-12-23, with
``build/`` an empty folder under /var/cache, from 22:21:48 to 00:31:56, on the RTL of commit 3631ceb
and the flow of commit c836a39. The two sign-offs with ``--record`` followed, side by side, from
00:34:26 to 00:51:24. The limit checks were later rewritten without implication (commit 44bea7a);
synthesis of that RTL gave a byte-identical netlist, and ``make gds eco`` then rebuilt no other
stage.

Both databases failed sign-off on one goal alone, the die area. The floorplan sized the core from
each synthesis at 52%, and the cells of the RTL with the limit are larger, so the die grew from
158.382 x 126.630 um to 158.490 x 126.900 um::

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 20112 (at most 20100)
   SIGNOFF FAIL scc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL scc_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The specification freezes the outline at the RTL freeze, so the floorplan now keeps the core at
2,773 sites by 437 rows (commit 1600e15), which gives 52.12% at the floorplan for this RTL. Every
other check of both sign-offs passed, among them equivalence, the bench with its mutants (29 of 30
and 20 of 20) and coverage, gate-level runs, crossings, slack, clocks, IR, DRC and LVS. The written
rows of ``runs/signoff.csv`` were not kept, since the layout is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - end, figures
   * - synthesis
     - 22:22:40; 37,605 cells (37,795 before the fixes, at commit fe1315e)
   * - floorplan, placement
     - 22:26:11; die 158.490 x 126.900 um, 51.97% at the floorplan; setup -41.7 ps at SS after
       placement (ideal clocks, estimated wires)
   * - clock tree
     - 22:28:27; after repair setup +0.3 ps at SS, hold +4.9 ps at FF
   * - global route
     - 22:42:29; no overflow; setup -68.0 ps at SS before repair and -1.4 ps after, hold +30.2 ps
       (SS) and +12.9 ps (FF); skew 64.2 ps at SS (estimates)
   * - detailed route
     - 00:25:39; 15,433, 2,601, 2,003, 54, 12, 12 and 0 violations after its passes, 1 h 41 min 15 s
       (router), slowed by a mutant run beside it from 22:57 to 23:05; 352,424 um and 504,853 vias
   * - repair stage of ``scc``
     - setup -28.4 ps at SS before its swaps (10 endpoints under 0 ps), +17.4 ps after 98 swaps in
       two rounds; no pin over the slew step's 288 ps
   * - kit update ECO (``scc_eco``)
     - 00:31:56; the kit copy's bad case stopped the update as it should; setup -9.1 ps at SS with
       the raised capacitance, +7.4 ps after 49 swaps; 4 pins at 288.7 to 288.9 ps stay over the
       slew step's 288 ps (the limit is 320 ps)

Sign-off figures
----------------

From the two reports (``signoff run`` with ``--record``), against release 1.2's handed-off database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, scc_wb_limit
     - rtl-13-a, scc
     - rtl-13-a, scc_eco
   * - setup SS / TT / FF (ps)
     - +17.0 / +141.1 / +207.9
     - +17.8 / +145.7 / +215.7
     - +7.9 / +139.5 / +210.7
   * - hold SS / TT / FF (ps, both modes)
     - +23.4 / +15.4 / +8.0
     - +30.5 / +19.8 / +5.7
     - +31.1 / +19.6 / +6.5
   * - clock skew, port skew at SS (ps)
     - 56.5, 37.1
     - 68.3, 52.9
     - 69.7, 53.9
   * - clock slew at TT (ps, limit 60)
     - 46.9
     - 21.6
     - 22.2
   * - IR drop VSS at TT, power
     - 0.90%, 85.11 mW
     - 0.90%, 84.97 mW
     - 0.90%, 85.09 mW
   * - synthesized cells, placed cells
     - 38,239, 44,469
     - 37,605, 43,840
     - 37,605, 43,840
   * - wire, vias
     - 357,076 um, 516,631
     - 352,424 um, 504,853
     - the same
   * - die
     - 20,055.9 um²
     - 20,112 um² (goal at most 20,100)
     - the same
   * - bench: lookup, release, acquire, release at WB_LIMIT 16 (cycles)
     - 4,095, 8,219, 267, 15,934
     - 4,095, 8,218, 267, 15,934
     - the same

Hold at FF is thinner than release 1.2's, +5.7 ps on ``scc`` and +6.5 ps on ``scc_eco``; both are
estimates into paths of the macros, whose timing views are typical only. Clock skew rose from 56.5
to 68.3 ps and stays under the 80 ps limit.

Not run
-------

The project's own checks on the layout (scan shift, clock with the macro pins, SLVT share, review
paths, banned cells, ``make check-ir``) and the hand-off views were not run, since the layout did
not sign off. ``make check-power-up`` ran on the RTL and failed at seed 8 of 40 (``read_once``,
listed in ``signoff/pending``); ``make check-fourstate`` passed with its bad cases.

The layout picture of ``scc_eco`` is ``runs/rtl_13_a_layout.png``.

Run rtl-13-b: the frozen outline
--------------------------------

``make gds eco THREADS=14`` from 00:52:25 in the same checkout, on the flow of commit 1600e15, which
keeps the core at 2,773 sites by 437 rows. Synthesis gave the same netlist, and every stage from the
floorplan on ran again.

.. list-table::
   :header-rows: 1

   * - stage
     - end, figures
   * - floorplan, placement
     - 00:55:57; die 158.382 x 126.630 um (20,055.9 um²), 52.12% at the floorplan; setup +4.0 ps at SS
       after placement (ideal clocks, estimated wires); 37,238 cells, 53.09%
   * - clock tree
     - 00:58:18; after repair setup +1.6 ps at SS, hold +6.2 ps (SS) and +4.8 ps (FF)
   * - global route
     - 01:06:06; no overflow; setup -14.5 ps at SS before repair and +4.7 ps after, hold +17.9 ps
       (SS) and +14.2 ps (FF); skew 69.2 ps at SS (estimates)
   * - detailed route
     - from 01:06:06; 16,018, 2,919 and 2,006 violations after its first three passes (02:09);
       ended 02:27:37 with 0 violations after 1 h 19 min 41 s (router); routed setup +7.8 ps at SS, hold +18.6 ps (SS) and +9.3 ps (FF), OpenROAD extracted, no swap needed; scc_eco built by 02:33:07, not yet signed off

Both databases were built by 02:33:07. The repair stage of ``scc`` made no swap; the kit update
ECO read -3.8 ps at SS before its swaps and +19.8 ps after 38 setup swaps and one slew swap.

The two record sign-offs (``signoff run ... --record``, seven jobs each, side by side, 02:47 to
03:06) passed every check but one item: the die area rows in ``signoff/pending``, under which
nothing failed any more. With those rows removed (commit 235463f), ``make release`` signed both
databases off at the release bars; that run is runs/release_1_3.rst.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - scc
     - scc_eco
   * - setup SS / TT / FF (ps)
     - +8.3 / +136.3 / +206.4
     - +19.8 / +149.3 / +214.2
   * - hold SS / TT / FF (ps)
     - +18.6 / +16.0 / +9.3
     - +19.5 / +16.8 / +9.2
   * - clock skew, clock slew at TT (ps)
     - 64.3, 27.6
     - 65.6, 28.6
   * - IR drop VSS at TT, power
     - 0.90%, 85.18 mW
     - 0.90%, 85.30 mW
   * - placed cells, of the core
     - 43,907, 58.9%
     - the same
   * - wire, vias
     - 350,411 um, 503,996
     - the same
   * - die
     - 20,055.9 um²
     - the same

