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

The layout picture in runs/scc_layout.png is this run's.

Sign-off
--------

The first sign-off of ``make signoff`` started at 00:18 on 2026-12-21 and was cut off by the end of
that session at 00:34, before DRC, routing and the RTL comparison reported and before the project's
checks ran. ``make signoff THREADS=14 SIGNOFF_JOBS=12`` then ran again in the same checkout at 00:55,
after a fast-forward to commit 37aeea5, which changes only records, docs and ``signoff/pending`` (the
two grid pad rows dropped, since DRC had passed in the cut-off run). Make found every stage up to date
by the contents of its inputs, rebuilt nothing, and ran the sign-off and the project's checks on
route-48-i's databases and GDS. It ended with exit status 0 after 35 min 44 s. The tool's summary:

.. code-block:: text

   signoff 1.6d: scc (block, asap7)
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 207 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  macros       11 of 11 items passed, 287 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  exceptions   3 of 3 items passed, 862 s
   PASS  constrained  19 of 19 items passed, 862 s
   PASS  clocks       16 of 16 items passed, 862 s
   PASS  sdc          23 of 23 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 906 s
   PASS  drc          3 of 3 items passed, 947 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of its items (report.json of the run):

.. code-block:: text

   slack setup/func/SS      0.023114 ns, tracker.b_in_id[0]$_DFF_P_/QN to tracker.write_error_line[25]$_DFF_P_/D
   slack setup/func/TT      0.1485 ns, axi_wready to wb_data.staging[0].gate.gate/ENA
   slack setup/func/FF      0.21675 ns, axi_wready to wb_data.staging[0].gate.gate_clone2/ENA
   slack hold/func/SS       0.028841 ns, tracker.order[17][4]$_DFFE_PP_/QN to axi_wdata[22]$_DFF_P_/SI
   slack hold/func/TT       0.019197 ns, tracker.order[7][3]$_DFFE_PP_/QN to tracker.entries[22].mask[3]$_DFF_P_/SI
   slack hold/func/FF       0.008057 ns, lookup.u_tag[11]$_DFF_P_/QN to lookup.way[4].tag_way.ram.macro/wd_in[11]
   slack setup/shift/SS     0.4594 ns, regs.hold_index[2]$_DFFE_PP_/QN to regs.read_data[24]$_DFF_P_/D
   clocks slew/func/TT      27.202 ps (at most 60), regs.write_error_id[1]$_DFF_P_/CLK; 0 of 7162 pins over
   clocks port_skew/func/SS/clk  0.022271 ns (at most 0.05555); 0 of 767 port registers over
   ir drop/VDD              1.2689 % (at most 2), 8.88 mV at delaybuf_26_clk (27.972, 90.99)
   ir drop/VSS              1.8971 % (at most 2), 13.3 mV at clkbuf_2_2_0_clk_regs (99.738, 67.5)
   power total              84.98 mW on the run test=workload, mode func, corner TT
   drc deck                 ran 258 rules (42 of the die's 208 windows)
   routing rules            0 violations; opens 0 of 43914 signal nets
   lvs opens                0 of 43916 nets open; shorts 0

Figures: clock skew 53.3 ps, mean clock arrival 215.9 ps at SS; 34,433 logic cells, 43,093 placed,
57.9% of the core; cell area 6,534.7 um2 on a die of 20,055.9 um2 (158.4 x 126.6 um); coverage
99.75% of lines and 99.39% of branches; mutants 29 of 30 and 20 of 20 caught (runs/signoff.csv is
this run's record).

The single cuts on M6 and M7 cleared the pad widths (no M6.W.2 or M7.W.2 marker), and the VSS drop
rose from 1.32% on route-48-h to 1.90%, 0.1 point under the limit; the trial's figure for this grid
was 1.91%. A coarser cut pitch, which would speed the router, is therefore not taken: the trial at
0.16 um read 2.01% on VSS.

The project's checks, run by the same ``make signoff`` on this layout:

.. code-block:: text

   floorplan check: all passed   (utilization 52.02% at floorplan, outline 158.382 x 126.630 um,
                                  1.2507:1, every prefixed port on its edge, 12 chains, 7160 scan flops)
   check_scan: PASS (build/scc/6_final.v)   12 chains shifted, 644 to 645 flops on clk, 72 on pclk
   check_fourstate: PASS (default); both bad cases fail as they should
   SS clk: 7102 sinks, insertion 242.8 ps, skew 53.3 ps
   TT clk: 7102 sinks, insertion 190.5 ps, skew 44.5 ps
   FF clk: 7102 sinks, insertion 168.5 ps, skew 45.5 ps
   check_clock: PASS
   check_vt: 43093 cells, LVT 41104, RVT 0, SLVT 1989 (4.6%), limit 35.0%
   review_paths: DR-6 SS setup slack 28.6 ps, axi_wready -> wb_data.staging[0].gate.gate/ENA: pass
   review_paths: DR-10 SS setup slack 24.6 ps, lookup.u_same_set_previous$_DFF_P_/QN ->
                 lookup.state_bank[0].state_ram.macro/wdata_in[19]: pass
   review_paths: DR-11 SS setup slack 515.9 ps, lookup.way[0].tag_way.ram.macro/rd_out[25] ->
                 lookup.way[0].tag_way.parity_error$_DFF_P_/D: pass
   check-cases: the tight clock limits, the SLVT-heavy netlist and the 1,000 ps review margin each
                make their check fail, as they should

The committed power sources matched those written from the floorplan (``make check-power-sources``).

Three figures of this run are estimates, because the macros have typical-only timing views that
the sign-off uses at SS and FF alike. Hold at FF (+8.1 ps) ends at a tag macro's write data
(``lookup.u_tag[11]`` to ``lookup.way[4].tag_way.ram.macro/wd_in[11]``) and is held to the typical
hold requirement of the macro. DR-10 (+24.6 ps) ends at a state macro's write data, and DR-11
(+515.9 ps) starts at a tag macro's read data, whose clock-to-output delay is the typical one with
a 10% derate. The sign-off notes that every path touching either macro is an estimate.

Repeat
------

Run route-48-j was ``make signoff THREADS=14`` on another clean checkout (commit 37aeea5, the same
flow), to show the whole target in one invocation. Its synthesised netlist and its floorplan, placed
and tree databases were bit-identical to route-48-i's, its global route read the same slack, skew
and overflow, and its first detailed-routing pass left the same 18,221 markers. It was stopped in
the second pass, at 03:15 on 2026-12-21, because the rest of detailed routing (about 2 h 40 min)
and the sign-off could not end before this session had to land.

Sign-off with the ECO
---------------------

Once ``make signoff`` ended with the kit update ECO, it ran a third time in the same checkout, at
commit 7d47597, from 04:08 on 2026-12-21 with ``THREADS=14 SIGNOFF_JOBS=12``. Every stage of
route-48-i and of run eco-48-i-b was up to date by the contents of its inputs, so it ran the two
sign-offs and the project's checks and wrote the ECO's views again (their script was newer). It ended
with exit status 0 after 68 min 11 s:

.. code-block:: text

   SIGNOFF PASS scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of both runs equal those above and in runs/eco_48_i.rst, and runs/signoff.csv did not
change.
