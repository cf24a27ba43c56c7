Runs
====

Each row is one run of the flow on this machine, at four threads unless the row says eight. Slack is in
ps at SS for setup and at FF for hold; placement figures use ideal clocks and estimated wires. A record of
each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - entries
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, utilization
     - record
   * - place-32
     - f01b87d
     - 32
     - detailed placement
     - +59.1
     - 0
     - -10.1 (before the tree)
     - not run
     - not run
     - 32,118, 52.88%
     - `place_arbiter.rst`
   * - place-48-a
     - bdbf98d
     - 48
     - detailed placement
     - -20.2
     - -129.8
     - -10.8 (before the tree)
     - not run
     - not run
     - 36,402, 52.85%
     - `place_48.rst`
   * - place-48-b
     - ed3b87d
     - 48
     - detailed placement
     - +20.3
     - 0
     - -10.6 (before the tree)
     - not run
     - not run
     - 36,400, 52.88%
     - `place_48.rst`
   * - early-48
     - ed3b87d
     - 48
     - early sign-off on the placed database
     - 
     - 
     - 
     - 
     - 
     - lock, taps, sdc, constrained, exceptions pass
     - 
   * - cts-48
     - ed3b87d
     - 48
     - clock tree and repair
     - +2.5 (-48.1 before repair)
     - 0 (-1,104 before)
     - +7.2 at SS, +4.9 at FF
     - not run
     - not run
     - 
     - `route_48.rst`
   * - route-48
     - ed3b87d
     - 48
     - global route and repair; detailed route running (cts and route at eight threads)
     - +1.0 (-74.9 before repair)
     - 0 (-1,617.5 before)
     - +13.7 at SS, +7.3 at FF
     - 0
     - 13,276 router markers after the first pass, 4,170 during the third
     - 
     - `route_48.rst`
   * - place-48-c
     - 657e3a8 without its AW head register
     - 48
     - detailed placement
     - -53.1
     - -510.8
     - -10.5 (before the tree)
     - not run
     - not run
     - 36,973, 52.89%
     - `aw_head.rst`
   * - place-48-d
     - 657e3a8
     - 48
     - detailed placement
     - +45.1
     - 0
     - -10.5 (before the tree)
     - not run
     - not run
     - 36,974, 52.89%
     - `aw_head.rst`
   * - route-48-b
     - 56ff207 (grid B, eight threads)
     - 48
     - global route; hold repair stopped, not converging
     - -82.0 before repair
     - -2,630.6 before repair
     - -74.7 before repair, stuck at -51.1
     - 0 after 12 rounds
     - not run
     - 37,011, 52.89% at placement (+40.2 ps)
     - `power_grid.rst`
   * - route-48-c
     - grid C, eight threads
     - 48
     - global route; stopped
     - -123.3 before repair
     - -2,581.1 before repair
     - -118.1 before repair
     - 0 after 8 rounds
     - not run
     - 
     - `power_grid.rst`
   * - route-48-d
     - a82d3ab (grid D, eight threads)
     - 48
     - global route and repair; detailed route in its fourth pass when stopped
     - +1.7 (-13.1 before repair)
     - 0 (-71.9 before)
     - +20.2 at SS, +14.5 at FF
     - 0 after 2 rounds
     - 13,329, 1,711 and 988 router markers after the first three passes
     - 37,018 at placement (+12.3 ps), 45,755 after repair
     - `power_grid.rst`
   * - route-48-e
     - 3e6bbe1, route stage bd2792a (fourteen threads for detailed route)
     - 48
     - GDS, whole sign-off (SIGNOFF FAIL)
     - -12.2 extracted (+3.4 at global route after repair)
     - -32.4 extracted
     - +19.5 at SS, +7.6 at FF, extracted
     - 0 after 5 rounds
     - router: 12,765, 1,684, 1,103, 25, 0 markers; sign-off drc: 186 markers in 42 sampled windows
     - 36,993 at placement (+51.8 ps), 42,201 at the end, 56.1%
     - `route_48_e.rst`, `clock_skew.rst`
   * - route-48-f
     - route-48-e with a second driver for long leaves at the tree
     - 48
     - global route; stopped
     - -123.9 before repair
     - -4,565.8 before repair
     - -69.3 at FF before repair
     - 0
     - not run
     - 
     - `clock_skew.rst`
   * - route-48-g
     - 8c631ae (tree, routes), cddaac2 (repair, final); fourteen threads for detailed route
     - 48
     - GDS, whole sign-off (SIGNOFF FAIL: its repair stage had dropped the router's patches)
     - +13.4 sign-off (-12.8 extracted before the flavour swaps)
     - 0 (-25.0 before)
     - +17.0 at SS, +5.3 at FF, sign-off
     - 0 after 5 rounds
     - router: 13,157, 1,806, 1,099, 24, 6, 6, 0 markers; sign-off routing: 14,503 Min_Area on M2 and
       more, since the patches were lost
     - 7,102 clock sinks with both wclk pins
     - `route_48_e.rst`
   * - route-48-h
     - route-48-g's routed database, repair and final stages of 7bc1837
     - 48
     - GDS, whole sign-off (SIGNOFF FAIL)
     - +13.4 (TT +139.3, FF +206.2), sign-off
     - 0
     - +17.0 at SS, +14.4 at TT, +5.3 at FF, sign-off
     - 0
     - routing 0 violations, LVS pass; drc 149 M6.W.2 and 37 M7.W.2 in 42 windows
     - 34,433 logic cells, 42,239 placed, 56.1%; IR 1.31% / 1.32% at 83.35 mW
     - `route_48_e.rst`
   * - release-738cb5d
     - make signoff on a clean checkout of 738cb5d (fourteen threads); stopped at global route when
       gate clones were taken into the flow
     - 48
     - global route, before repair
     - -58.0 (+12.7 at placement, +0.8 after the tree's repair)
     - -1,029.8
     - -11.1 at FF
     - 0
     - not run
     - 37,020, 52.91% at placement; skew 64.5 ps at SS after the tree
     - 
   * - route-48-i
     - make signoff on a clean checkout of 727b2f7 (fourteen threads, sign-off at twelve)
     - 48
     - GDS, whole sign-off (**SIGNOFF PASS**), the project's checks all pass; the sign-off stage of
       ``make signoff`` ran again in the next session, from the built stages
     - +23.1 (TT +148.5, FF +216.7), sign-off (+10.0 extracted after 57 flavour swaps, -19.9 before)
     - 0 (-79.4 before the swaps)
     - +28.8 at SS, +19.2 at TT, +8.1 at FF (estimate: into a tag macro, typical-only view), sign-off
     - 0
     - router: 18,221, 2,670, 1,730, 61, 5, 5 markers (13,157, 1,806, 1,099, 24, 6, 6 in route-48-g),
       0 after the seventh; the excess on M6 and M7 around the grid's single-cut stacks; 3 h 16 min
     - 34,433 logic cells, 43,093 placed, 57.9%; 81 gates cloned (316 clones); skew 53.3 ps at SS;
       IR 1.27% / 1.90% at 84.98 mW; sign-off drc and routing 0
     - `route_48_i.rst`
   * - tree-48-split
     - route-48-g's placed database, a split of 109 long leaves after the tree
     - 48
     - global route; stopped in hold repair
     - -159.9 before repair
     - -5,816.8 before repair
     - -50.9 at FF before repair, stalled at -39.0
     - 0
     - not run
     - clock pins over 60 ps (estimate) 283 -> 27
     - `clock_skew.rst`
   * - route-48-j
     - make signoff on a clean checkout of 37aeea5 (fourteen threads), to repeat route-48-i in one
       invocation; stopped in the second pass of detailed routing, since it could not end before
       the session's landing
     - 48
     - detailed route, second pass
     - -5.7 at global route after repair, as route-48-i
     - -39.9, as route-48-i
     - +14.7 at FF at global route, as route-48-i
     - 0
     - router: 18,221 markers after the first pass, as route-48-i
     - netlist, floorplan, placed and tree databases bit-identical to route-48-i's
     - `route_48_i.rst`
   * - eco-48-i-a
     - ECO of da8fcdf without the slew step: the kit update on route-48-i's signed-off database
       (four threads, sign-off at six)
     - 48
     - GDS, whole sign-off of scc_eco (SIGNOFF FAIL: slew at SS on one net, no record yet)
     - +3.4 after 17 flavour swaps (-14.0 with the raised capacitance before them)
     - 0
     - +29.1 at SS, +8.8 at FF (estimate: into a tag macro, typical-only view), sign-off
     - 0
     - sign-off drc, routing and LVS pass; frozen: no cell moved, 17 resized, no net rerouted
     - IR 1.28% / 1.93% at 85.10 mW
     - `eco_48_i.rst`
   * - eco-48-i-b
     - ECO of da8fcdf (``make eco``, ``make eco-signoff``) on route-48-i's signed-off database, with
       the slew step (four threads, sign-off at six)
     - 48
     - GDS, whole sign-off of scc_eco (**SIGNOFF PASS**), the project's checks pass, hand-off views
     - +3.4 after 18 flavour swaps (TT +142.5, FF +212.3), sign-off
     - 0
     - +29.1 at SS, +19.1 at TT, +8.8 at FF (estimate: into a tag macro, typical-only view), sign-off
     - 0
     - sign-off drc, routing and LVS pass; frozen: no cell moved, 18 resized, no net rerouted
     - IR 1.28% / 1.93% at 85.10 mW; no banned instance
     - `eco_48_i.rst`
   * - eco-48-i-c
     - the ECO and final stages of the fixed repair stage (slack bound in the timer's unit, rounds to
       the 5 ps margin) on route-48-i's signed-off database, fourteen threads; sign-off at twelve
       jobs with ``--record``
     - 48
     - GDS, whole sign-off of scc_eco (**SIGNOFF PASS**)
     - +6.0 after 31 flavour swaps (TT +142.5, FF +212.3), sign-off
     - 0
     - +29.1 at SS, +19.1 at TT, +8.8 at FF (estimate: into a tag macro, typical-only view), sign-off
     - 0
     - sign-off drc, routing and LVS pass; frozen: no cell moved, 31 resized, no net rerouted
     - IR 1.28% / 1.93% at 85.10 mW; worst slew at SS 308.9 ps
     - `eco_48_i.rst`
   * - release-1.0
     - make release on a clean checkout of ebed15f (fourteen threads, sign-off at twelve jobs); run
       again in the same checkout after a session stop, rebuilding no stage
     - 48
     - GDS, both sign-offs at the release bars (**SIGNOFF PASS** for scc and scc_eco, record 18 of
       18 each), every project check passes, hand-off views of the ECO database
     - scc +23.1 (TT +148.5, FF +216.7); scc_eco +6.0 after the same 31 swaps as eco-48-i-c
       (TT +142.5, FF +212.3); sign-off
     - 0
     - scc +28.8 at SS, +19.2 at TT, +8.1 at FF; scc_eco +29.1, +19.1, +8.8 (FF an estimate);
       sign-off
     - 0
     - router: 18,221, 2,670, 1,730, 61, 5, 5 and 0 markers, as route-48-i; 3 h 44 min; sign-off
       drc and routing 0
     - netlist, floorplan, placed and tree databases bit-identical to route-48-i's, the final DEF
       and netlist identical, and every sign-off figure the same but for the RTL simulation's wall
       time; IR 1.27% / 1.90% (scc) and 1.28% / 1.93% (scc_eco) at TT
     - `release_1_0.rst`
   * - ir-ss
     - ``signoff run --only power,ir`` on release-1.0's two databases, with ``[power]`` set to the
       SS corner in an uncommitted working copy
     - 48
     - IR drop at SS (0.63 V)
     - 
     - 
     - 
     - 
     - 
     - scc VDD 1.46%, VSS 1.97% (pass) at 84.55 mW; scc_eco VDD 1.47%, VSS 2.0035% (**over 2%**,
       12.62 mV) at 84.66 mW
     - `release_1_0.rst`
   * - ir-ff
     - ``signoff run --only power,ir`` on release-1.0's ECO database, with ``[power]`` set to the
       FF corner in an uncommitted working copy
     - 48
     - IR drop at FF (0.77 V)
     - 
     - 
     - 
     - 
     - 
     - scc_eco VDD 1.29% (9.91 mV), VSS 2.0187% (**over 2%**, 15.5 mV) at 88.75 mW; scc not
       measured (cut off by a machine shutdown)
     - `release_1_0.rst`
   * - trial-1.0
     - ``scripts/ir_trial.tcl`` on the placed database of release 1.0's flow (27cbb92), grid as built and
       with each part's resistance scaled to 1%, and grid variants F1 to F7 rebuilt on the same placement
     - 48
     - trial IR analysis (estimate, 0.1 activity at every input)
     - 
     - 
     - 
     - 
     - 
     - release 1.0's grid VDD 1.40%, VSS 1.77% at TT (98.4 mW); SS 1.51% / 2.06%, FF 1.46% / 1.73%; on
       the requirements' macro power 1.36% / 1.67% (SS), 1.34% / 1.56% (TT), 1.45% / 1.56% (FF); F1
       1.22% / 1.26% at TT
     - `vss_rise.rst`
   * - grid-f1-a
     - grid F1 (M7 pairs every 5.4 um, M8 every 2.7 um, grid halo 2 um), fourteen threads
     - 48
     - global route; stopped during its repair for the grid halo
     - -45.3 at global route before repair
     - -1,267.3
     - -4.3 at FF before repair
     - 0
     - not run
     - trial on its placement 2.18% / 1.26% (VDD at the row above tag macro 0)
     - `vss_rise.rst`
   * - grid-f1-b
     - grid F1 with a grid halo of 1 um, fourteen threads
     - 48
     - detailed route, stopped after its first pass for the denser M5 pairs
     - +0.3 at global route after repair (-40.9 before)
     - 0
     - +14.0 at FF at global route after repair
     - 0
     - router: 14,238 markers after the first pass, 13 min 13 s (18,221 and 35 min 49 s in route-48-i)
     - trial on its placement 2.41% / 2.11% at one buffer in a tag-array channel
     - `vss_rise.rst`
   * - route-48-k
     - ``make gds`` (fourteen threads) at 6cd8733 with the repair stage's slew step: the first layout
       with the release 1.1 grid (M5 pairs every 2.7 um); sign-off of scc (``make record``, record not
       kept)
     - 48
     - GDS, sign-off of scc: **FAIL** on electrical only (scan enable slew 361.1 ps at SS, 383.8 ps at
       FF, limit 320)
     - +26.3 (TT +151.0, FF +217.1), sign-off
     - 0
     - +20.4 at SS, +15.8 at TT, +9.4 at FF (estimate), sign-off
     - 0
     - router: 16,384, 2,822, 2,112, 55, 5, 5, 0 markers, clean after 1 h 13 min 37 s; sign-off drc 0
       (40,481 stock markers)
     - IR 0.59% / 0.90% at TT, 85.07 mW; skew 55.7 ps, port skew 38.2 ps
     - `route_48_k.rst`
   * - route-48-l
     - route-48-k from the clock tree with the repair at global route to 25% under the slew and
       capacitance limits (35ea610); ``make record`` (record not kept), the project's checks,
       ``make eco-checks eco-views check-ir``, and the ECO's sign-off
     - 48
     - GDS, ECO, views; sign-off of scc **FAIL** on electrical only (scan enable slew 331.9 ps at SS,
       353.1 ps at FF); every project check and ``make check-ir`` pass
     - +8.7 (TT +146.9, FF +213.7), sign-off
     - 0
     - +21.2 at SS, +16.6 at TT, +8.7 at FF (estimate), sign-off
     - 0
     - router: 16,165, 2,811, 1,994, 67, 2, 2, 0 markers, clean after 1 h 4 min 18 s; sign-off drc 0
       (40,556 stock markers)
     - 43,368 cells, SLVT 4.8%; IR scc 0.73% / 1.11% (SS), 0.59% / 0.90% (TT), 0.51% / 0.75% (FF);
       insertion 255.9 / 204.1 / 177.9 ps, skew 56.0 / 50.3 / 48.8 ps
     - `route_48_l.rst`
   * - route-48-m
     - route-48-l's clock tree database with the scan enable split at global route (flow of 6a5fe94;
       ``make gds`` and ``make record`` at fourteen threads), the project's checks, ``make eco-checks
       eco-views check-ir``
     - 48
     - GDS, ECO, views; **SIGNOFF PASS** for scc and scc_eco (record written to ``runs/signoff.csv``);
       every project check and ``make check-ir`` pass
     - +6.7 (TT +148.8, FF +213.7), sign-off
     - 0
     - +25.3 at SS, +17.0 at TT, +7.6 at FF (estimate), sign-off
     - 0
     - router: 12,000, 2,319, 1,760, 49, 10, 2, 2, 0 markers, clean after 1 h 14 min 50 s; sign-off drc
       0 (40,634 stock markers)
     - 44,024 cells, SLVT 4.8%; worst slew 267.3 ps at SS; IR scc 0.73% / 1.11% (SS), 0.59% / 0.90%
       (TT), 0.51% / 0.75% (FF); insertion 255.5 / 203.8 / 177.7 ps, skew 56.2 / 50.4 / 48.5 ps
     - `route_48_m.rst`
   * - release-1.1
     - clean clone at 57ac1d2, ``make gds eco`` (fourteen threads); moved on to 3a45e31 (changes under
       ``runs/`` only) and ``make release THREADS=14 SIGNOFF_JOBS=12``, which rebuilt no stage
     - 48
     - GDS, both sign-offs at the release bars (**SIGNOFF PASS** for scc and scc_eco, record 18 of
       18 items each), every project check and ``make check-ir`` pass, hand-off views of the ECO
       database
     - scc +6.7 (TT +148.8, FF +213.7); scc_eco +20.2 after 62 swaps (TT +141.4, FF +208.7);
       sign-off
     - 0
     - scc +25.3 at SS, +17.0 at TT, +7.6 at FF; scc_eco +25.1, +17.0, +9.1 (FF an estimate);
       sign-off
     - 0
     - router: 12,000, 2,319, 1,760, 49, 10, 2, 2 and 0 markers, as route-48-m; 1 h 26 min; sign-off
       drc and routing 0
     - netlist, floorplan, placed and tree databases bit-identical to route-48-m's, the final DEF,
       netlist and SPEF identical, the GDS identical in content, every sign-off figure the same but
       for the RTL simulation's wall time; IR on scc_eco 0.73% / 1.12% (SS), 0.59% / 0.90% (TT),
       0.51% / 0.76% (FF); 3 h 59 min in all
     - `release_1_1.rst`
   * - wb-limit-a
     - d44da00, ``make wb-limit THREADS=14`` on this session's rebuild of release 1.1's databases
       (``scc_eco`` sign-off passed again, record 18 of 18)
     - 48
     - writeback limit ECO routed, final stage; its sign-off **SIGNOFF FAIL** (setup, slew, the
       reference netlist unread)
     - -21.2 at SS after 389 swaps (-168.1 routed, +19.3 at placement); TT +142.2, FF +209.6; sign-off
     - -0.03
     - +26.0 at SS, +17.7 at TT, +2.3 at FF; sign-off
     - 0
     - router: 13,716, 3,436, 2,724, 574, 309, 288, 106, 50, 7, 5 and 0 markers; 1 h 24 min for every
       wire; sign-off drc and routing 0
     - 870 cells added, 399 removed, 0 moved; IR 0.73% / 1.12% (SS), 0.59% / 0.90% (TT), 0.51% /
       0.76% (FF); 82 pins over the slew limit
     - `wb_limit_a.rst`
   * - wb-limit-b
     - 40645dc, ``make wb-limit THREADS=14``, from the same start database as wb-limit-a
     - 48
     - writeback limit ECO routed, final stage; its sign-off **SIGNOFF FAIL** (hold at FF on two new
       scan inputs; no record row)
     - +15.1 at SS after 172 swaps (-52.6 routed, +13.3 at placement with merged parasitics); TT
       +141.2, FF +208.3; sign-off
     - 0
     - +20.0 at SS, +8.0 at TT, -4.7 at FF (2 endpoints); sign-off
     - 0
     - router: 17,307, 3,796, 2,918, 589, 277, 157, 100, 53, 53, 21, 11, 10, 5, 5, 1, 1 and 0 markers;
       1 h 34 min for every wire; sign-off drc and routing 0
     - 812 cells added, 399 removed, 59 resized, 0 moved; electrical passes
     - `wb_limit_b.rst`
   * - wb-limit-c
     - de2b8c9, ``make wb-limit THREADS=14``, from the same start database as wb-limit-a and -b
     - 48
     - writeback limit ECO routed, final stage; its sign-off with ``--record`` **SIGNOFF PASS**
       (29 checks), every project check on it passing
     - +17.0 at SS after 171 swaps (-53.7 routed, +14.5 at placement); TT +141.1, FF +207.9; sign-off
     - 0
     - +23.4 at SS, +15.4 at TT, +8.0 at FF; sign-off
     - 0
     - router: 17,550, 3,771, 2,776, 580, 279, 209, 141, 97, 53, 48, 13, 7, 3, 3, 1, 1 and 0 markers;
       1 h 27 min for every wire; sign-off drc and routing 0
     - 844 cells added, 399 removed, 69 resized, 0 moved; IR 0.73% / 1.12% (SS), 0.59% / 0.90% (TT),
       0.51% / 0.76% (FF)
     - `wb_limit_c.rst`
   * - release-1.2
     - clean clone at e5bcf57, one ``make release THREADS=14 SIGNOFF_JOBS=12`` with ``build/``
       empty
     - 48
     - GDS of scc, scc_eco and scc_wb_limit; the three sign-offs at the release bars (**SIGNOFF
       PASS** for each, record 18, 18 and 19 items), every project check and ``make check-ir``
       pass, hand-off views of scc_eco and of scc_wb_limit (the views handed off)
     - scc +6.7, scc_eco +20.2, scc_wb_limit +17.0 at SS (TT +141.1, FF +207.9); sign-off
     - 0
     - scc_wb_limit +23.4 at SS, +15.4 at TT, +8.0 at FF; sign-off
     - 0
     - router: scc 15,799, 2,538, 1,910, 51, 10, 2, 2 and 0 markers in 1 h 15 min; scc_wb_limit as
       wb-limit-c in 1 h 41 min (its first 40 min beside the other sign-offs); sign-off drc and
       routing 0
     - the three layouts those of release 1.1 and wb-limit-c (netlist and DEF byte for byte, SPEF but
       for its date, GDS in content); IR on scc_wb_limit 0.73% / 1.12% (SS), 0.59% / 0.90% (TT),
       0.51% / 0.76% (FF); 4 h 8 min in all
     - `release_1_2.rst`
   * - rtl-13-a
     - 3631ceb (RTL), c836a39 (flow), at fourteen threads, ``build/`` empty
     - 48
     - GDS of scc and scc_eco from the RTL with the writeback limit and PF-1 to PF-5; both
       sign-offs with ``--record`` **SIGNOFF FAIL** on the die area goal alone (20,112 um², at most
       20,100), 27 and 28 checks passing
     - scc +17.8 at SS after 98 swaps (-28.4 routed, -1.4 at global route); scc_eco +7.9 after 49;
       TT +145.7, FF +215.7 on scc; sign-off
     - 0
     - scc +30.5 at SS, +19.8 at TT, +5.7 at FF; scc_eco +6.5 at FF; sign-off
     - 0
     - router: 15,433, 2,601, 2,003, 54, 12, 12 and 0 in 1 h 41 min; sign-off drc and routing 0
     - 43,840 placed, 58.7% of the core; die 158.490 x 126.900 um; IR 0.90% on VSS at TT
     - `rtl_13_a.rst`
   * - rtl-13-b
     - 1600e15, at fourteen threads, after rtl-13-a in the same checkout
     - 48
     - GDS of scc and scc_eco on the frozen outline (20,055.9 um²); both sign-offs with
       ``--record`` pass every check, and fail only on the die area rows left in
       ``signoff/pending`` (removed at 235463f)
     - scc +8.3 at SS, no swap needed (+4.7 at global route after repair); scc_eco +19.8 after 38 setup
       swaps and 1 slew swap (-3.8 before); TT +136.3 and +149.3, FF +206.4 and +214.2; sign-off
     - 0
     - scc +18.6 at SS, +16.0 at TT, +9.3 at FF; scc_eco +19.5, +16.8, +9.2; sign-off
     - 0
     - router: 16,018, 2,919, 2,006, 74, 6, 3, 3 and 0 in 1 h 20 min; sign-off drc and routing 0
     - 43,907 placed, 58.9% of the core; 350,411 um of wire, 503,996 vias
     - `rtl_13_a.rst`
   * - release-1.3
     - 235463f, ``make release THREADS=14 SIGNOFF_JOBS=12`` on run rtl-13-b's databases in the same
       checkout, no stage rebuilt
     - 48
     - both sign-offs at the release bars **SIGNOFF PASS** (record 19 items each); every project
       check but ``check-power-up`` (seed 8 of 40) passes; ``make check-ir`` and the hand-off views
       of scc_eco (the views handed off); exit status 2 from ``release-scc``
     - scc +8.3, scc_eco +19.8 at SS (TT +149.3, FF +214.2 on scc_eco); sign-off
     - 0
     - scc_eco +19.5 at SS, +16.8 at TT, +9.2 at FF; sign-off
     - 0
     - the layouts of rtl-13-b; sign-off drc and routing 0
     - IR on scc_eco 0.73% / 1.11% (SS), 0.59% / 0.90% (TT), 0.58% / 0.80% (FF); 44 min 18 s
     - `release_1_3.rst`
   * - rtl-14-a
     - a1818e2 (RTL, with the mends of PF-6 and PF-4), at fourteen threads, after release-1.3 in the
       same checkout
     - 48
     - GDS of scc and scc_eco on release 1.3's floorplan; both sign-offs with ``--record`` **SIGNOFF
       FAIL** on port_skew at FF (61.0 and 61.9 ps, at most 55.6) and on the reset list's
       ``sync/presetn`` (``design.json`` since corrected)
     - scc +15.3 at SS after 86 swaps (-15.8 routed, -1.7 at global route); scc_eco +11.3 after 7;
       TT +150.5, FF +220.5 on scc; sign-off
     - 0
     - scc +18.1 at SS, +13.7 at TT, +8.8 at FF; scc_eco +6.7 at FF; sign-off
     - 0
     - router: 16,006, 2,655, 2,140, 83, 19, 16, 15, 15, 15 and 0 in 1 h 34 min; sign-off drc and
       routing 0
     - 44,331 placed; 356,798 um of wire, 509,456 vias; skew 77.0 ps (scc) and 78.1 ps (scc_eco)
     - `rtl_14_a.rst`
   * - rtl-14-b
     - e6e4c9e's flow (long tree nets buffered after the tree), from the clock tree on, rtl-14-a's
       placement, at fourteen threads
     - 48
     - GDS of scc and scc_eco; record sign-offs: scc **SIGNOFF PASS** (port skew 49.6 ps at FF);
       scc_eco **SIGNOFF FAIL** on slew at FF alone (320.5 ps, 6 pins)
     - scc +9.9 at SS after 74 swaps (-42.3 routed, -0.1 at global route); scc_eco +8.8; sign-off
     - 0
     - scc +32.8 at SS, +7.7 at FF; scc_eco +8.8 at FF; sign-off
     - 0
     - router: 16,041, 2,860, 2,294, ..., 3, 3 and 0 in 1 h 4 min; sign-off drc and routing 0
     - 44,381 placed; 357,360 um of wire, 510,050 vias; skew 72.8 ps
     - `rtl_14_a.rst`
   * - rtl-14-c
     - 3ef6412 (RTL, the checks left out of synthesis) and c937033 (flow: nets repaired to 35% under
       the slew limit at global route), from synthesis, at fourteen threads
     - 48
     - GDS of scc and scc_eco; record sign-offs pass every check but the stale pending rows (port
       skew 31.0 ps at FF, worst slew 254 ps at FF on scc_eco); signed off in run release-1.4
     - scc +6.0 at SS after 15 swaps (+4.7 routed, +1.9 at global route); scc_eco +12.8 after 26
       (-13.8 with the kit update); TT +154.3, FF +223.9 on scc; sign-off
     - 0
     - scc +21.8 at SS, +17.0 at TT, +8.6 at FF; scc_eco +10.7 at FF; sign-off
     - 0
     - router: 16,385, 2,872, 1,934, 96, 2, 2 and 0 in 1 h 9 min; sign-off drc and routing 0
     - 43,697 placed, 58.6%; 346,737 um of wire, 503,604 vias; skew 63.3 ps
     - `rtl_14_c.rst`
   * - release-1.4
     - ee40a89, ``make release THREADS=14 SIGNOFF_JOBS=12`` on run rtl-14-c's databases in the same
       checkout; synthesis ran again (the same netlist), no other stage rebuilt
     - 48
     - both sign-offs at the release bars **SIGNOFF PASS** (record 19 items each); every project
       check passes, ``check-power-up`` 600 of 600; ``make check-ir`` and the hand-off views of
       scc_eco (the views handed off); exit status 0
     - scc +6.0, scc_eco +12.8 at SS (TT +147.5, FF +217.9 on scc_eco); sign-off
     - 0
     - scc_eco +22.3 at SS, +17.6 at TT, +10.7 at FF; sign-off
     - 0
     - the layouts of rtl-14-c; sign-off drc and routing 0
     - IR on scc_eco 0.73% / 1.11% (SS), 0.59% / 0.90% (TT), 0.57% / 0.75% (FF); 1 h 3 min 54 s
     - `release_1_4.rst`
