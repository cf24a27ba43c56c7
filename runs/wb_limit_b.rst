Run wb-limit-b: the writeback limit ECO timed with merged parasitics
=====================================================================

``make wb-limit THREADS=14`` at commit 40645dc, on 2026-12-23, from the same start database as run
wb-limit-a (``build/scc_eco/6_final.odb`` of this machine's rebuild of release 1.1). The patch
(``patch.tcl``) and the reference netlist were written again from the same netlists and came out
byte-identical to run wb-limit-a's. The sign-off ran at four threads into a folder of its own while
run wb-limit-c routed. **SIGNOFF FAIL** on hold at FF only.

What changed in the stage
-------------------------

- Parasitics: ``flow/lib/spef_merge.py`` writes one SPEF a corner from the start database's
  extracted SPEF and OpenROAD's placement estimate (``estimate_parasitics -placement -spef_file``):
  the extracted section of every net whose connections are unchanged, and the estimated section,
  in the extracted file's units, of every new or rewired net. Run wb-limit-a had read the extracted
  SPEF over the estimates, and ``read_spef`` drops every parasitic loaded before it
  (runs/wb_limit_a.rst, section Correction).
- The resizer may change only new cells, the nets whose connections changed and the start cells
  on them: 44,011 nets and 46,847 start cells are set ``dont_touch`` while it runs. A start cell
  that it resizes is set back, and the later passes keep footprints (``-match_cell_footprint``).
- Setup is repaired to 25 ps at placement, and hold repair keeps setup above that margin.

.. code-block:: text

   spef_merge: eco_parasitics_SS.spef: 43983 nets extracted, 429 changed and 775 new nets
   estimated, 399 removed nets left out
   patched, placed
   SS setup: wns -52.4 ps, tns -647.0 ps
   FF hold: wns -26.3 ps, tns -190.4 ps
   [INFO RSZ-0038] Inserted 11 buffers in 2 nets.          (slew and capacitance)
   [INFO RSZ-0051] Resized 37 instances: 13 up, 0 up match, 0 down, 24 VT
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   start cells resized by the repair and set back: 2
   patched, placed, after repair
   SS setup: wns 13.3 ps, tns 0.0 ps
   FF hold: wns 5.3 ps, tns 0.0 ps

With the merged parasitics, the placed patch read -52.4 ps at SS before repair, where run
wb-limit-a's stage had read +19.3 ps. Seven untouched endpoints (``wb_data.staging[1]``'s clock
gate enable among them) stay at +19.2 ps, under the 25 ps margin, since their nets are held.

Routing and repair
------------------

Every wire was routed again from the kept global route (43,973 nets), at fourteen threads in
1 h 34 min 9 s, from 17,307 violations after the first pass to 0. Then the repair stage:

.. code-block:: text

   routed, extracted
   SS setup: wns -52.6 ps, tns -1790.9 ps
   FF hold: wns -4.7 ps, tns -6.2 ps
   [INFO FLW-0224] round 0: 70 endpoints under 0 ps, 162 cells to the faster flavour
   [INFO FLW-0224] round 1: 3 endpoints under 5 ps, 10 cells to the faster flavour
   [INFO FLW-0224] round 2: 0 endpoints under 5 ps, 0 cells to the faster flavour
   after the swaps
   SS setup: wns 15.1 ps, tns 0.0 ps
   FF hold: wns -4.7 ps, tns -6.2 ps

Of the 70 endpoints under 0 ps after routing, 69 are changed endpoints, all but a few of them the
two state macros' write data, whose new nets each reach both macros; the other is
``alloc_line[26]`` (-15.3 ps). Placement estimates still read the new nets short by up to 66 ps at
SS, but the flavour swaps recover it: against -168.1 ps and -21.2 ps after the swaps in run
wb-limit-a.

The stage adds no cells after routing, so two hold misses at FF stayed, both on new registers' scan
inputs fed straight from a register of a gated clock branch that arrives 34 ps earlier:

.. code-block:: text

   wb_data.staging[3].data[39]$_DFF_P_/QN -> tracker.limit_room_three$_DFF_P_/SI   -4.7 ps
   wb_data.staging[1].data[78]$_DFF_P_/QN -> tracker.limit_room_one$_DFF_P_/SI     -1.5 ps

They had read +5.3 ps and more at placement, at the 5 ps margin.

Sign-off
--------

``signoff run signoff/scc_wb_limit.toml -j 4`` on this run's database (without ``--record``, so the
record check could not find the level's row):

.. code-block:: text

   PASS  placement, size, structure, grid, design, frozen, equiv (6 of 6), lvs, crossings
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, corners, power, macros, routing, bench (16 of 16), ir, exceptions,
         constrained, clocks, sdc, coverage, drc, gatesim (24 of 24), mutants, rtl
   PASS  goals        8 of 8 items passed
   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.004706 ns (at least 0), wb_data.staging[3].data[39]$_DFF_P_/QN to
         tracker.limit_room_three$_DFF_P_/SI; 2 of 15398 endpoints miss, by 0.006173 ns in all
         fail hold/shift/FF: the same two endpoints
   ERROR record       runs/signoff.csv has no row for scc_wb_limit
   figures: setup_slack_ns=0.015088 hold_slack_ns=-0.004706 power_mw=85.115
   bench_release_limit16_cycles=15934 synth_cells=38239
   SIGNOFF FAIL scc_wb_limit (not signed off): 28 passed; failed: slack, record

The slew and capacitance misses of run wb-limit-a are gone (``repair_design`` in the stage), and
setup passes at every corner (+15.1 ps at SS). The hold margin of the new paths is 15 ps from
commit de2b8c9 on (run wb-limit-c, runs/wb_limit_c.rst), with the stage's own hold buffers kept to
changed nets.
