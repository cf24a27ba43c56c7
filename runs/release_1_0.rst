Run release-1.0: make release on a clean checkout
=================================================

``make release THREADS=14 SIGNOFF_JOBS=12`` on a fresh clone of commit ebed15f, with ``build/`` an
empty folder under /var/cache, from 06:52 on 2026-12-21. Commit ebed15f holds the review's fixes:
the sign-off compares with the record, the thread count is pinned and stamped, the assertions wait
for the power-on reset, the ECO's repair stage works to its margin, and the estimates are marked.
``make release`` runs ``make signoff`` (every stage from the RTL to GDS, the sign-off of scc, the
project's checks, the kit update ECO with its sign-off, its checks and the hand-off views) and then
``signoff run --release`` on both databases, each into a folder of its own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - against route-48-i
   * - synthesis
     - 2 min 36 s
     - ``1_synth.v`` bit-identical
   * - floorplan and grid
     - 26 s and 1 min 1 s
     - both databases bit-identical
   * - global placement and placement
     - 7 min 0 s and 1 min 54 s
     - both databases bit-identical
   * - clock tree
     - 4 min 41 s
     - database bit-identical
   * - global route
     - 22 min 12 s
     - the same report; the same cells, masters, places and nets in the same order, and the same
       route guides, while 19.4 million bytes of the database differ (route-48-j's global-route
       database also differed from route-48-i's)
   * - detailed route
     - 3 h 47 min (router 3 h 44 min)
     - the same markers after every pass (18,221, 2,670, 1,730, 61, 5, 5 and 0), the same wire
       length (342,297 um) and via counts
   * - repair stage
     - 2 min 24 s
     - the same 57 swaps (``eco_swaps.txt`` identical): round 0 took 9 endpoints under 0 ps and
       57 cells, and round 1 found no endpoint under 5 ps at +10.0 ps; the same timing report, with
       the new line ``endpoints under the setup margin after the swaps: 0``
   * - final
     - 2 min 34 s
     - ``6_final.def`` identical but for its header, ``6_final.v`` bit-identical, the same final
       timing report; the GDS differs in 678 bytes and is identical in content by KLayout's
       layout comparison (``LayoutDiff``)

Global placement and global route took 2 min 26 s and 1 min 32 s longer than in route-48-i, while two
sign-off runs and a CI run shared the machine with them. Detailed routing took 3 h 44 min in the
router's count against 3 h 16 min. Its first three passes took 48 min 44 s, 1 h 6 min 17 s and 48
min 15 s (35 min 49 s, 55 min 38 s and 44 min 19 s in route-48-i); a sign-off run at three jobs
shared the machine until 08:49, and the third pass ran alone and still took 9% longer. The later
passes took the same time within a minute.

The layout is route-48-i's: the same cells, places, masters, wires and vias in the DEF, and the same
netlist. The binary databases from global route on differ from route-48-i's in part of their bytes,
as route-48-j's did, while holding the same cells, nets and route guides in the same order.

Second invocation
-----------------

The same command ran again in the same checkout from 11:41, as the first one had been cut off.
It rebuilt no stage up to the GDS: its log begins with the sign-off of scc, every stage's stamp
matched, and the databases kept the times of the first invocation (final stage 11:24:39). It then
ran the rest of ``make release``:

.. list-table::
   :header-rows: 1

   * - step
     - from
     - wall time
   * - ``signoff run signoff/scc.toml`` (twelve jobs)
     - 11:41:41
     - 22 min 16 s
   * - the project's checks on scc (power sources, floorplan and scan, scan shift, four-state reset
       with its bad cases, power-up from 40 random starts with its bad case, clock, SLVT share,
       review paths, the checks' bad cases)
     - 12:03:57
     - 10 min 27 s
   * - kit update and ECO (repair, slew step, the swaps on the routed database, final stage)
     - 12:14:24
     - 8 min 20 s
   * - ``signoff run signoff/scc_eco.toml``
     - 12:22:44
     - 25 min 54 s
   * - the project's checks on scc_eco (banned cells with its bad case, scan shift, clock, SLVT
       share, review paths)
     - 12:48:38
     - 6 min 46 s
   * - hand-off views of the ECO database (``make eco-views``)
     - 12:55:24
     - 5 min 47 s
   * - ``signoff run signoff/scc.toml --release`` into ``build/signoff/release_scc``
     - 13:01:11
     - 23 min 45 s
   * - ``signoff run signoff/scc_eco.toml --release`` into ``build/signoff/release_scc_eco``
     - 13:24:56
     - 25 min 2 s

The second invocation ended at 13:50:05 with exit status 0. The release run took 6 h 40 min 51 s
of wall time in all: 4 h 32 min 27 s in the first invocation, to the GDS, and 2 h 8 min 24 s in
the second.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release bars (--release, into build/signoff/release_scc and build/signoff/release_scc_eco):
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two lines are the ordinary sign-offs of ``make signoff``, the last two the runs at the
release bars; each report at the release bars lists nothing as not run, and its figures equal the
ordinary run's but for the RTL simulation's wall time. The ``record`` check passed for both names,
18 of 18 figures within their bounds of the committed ``runs/signoff.csv``, at the ordinary and at
the release bars. ``goals`` passed four items for scc (release drain 8,219 cycles, acquire 267,
lookup 4,095, die 20,056 um2 of at most 20,100) and six for scc_eco (the same, and no cell moved or
removed). ``frozen`` passed seven items for scc_eco: no change to ports, logic, clock tree,
placement, pins, pin order or outline. ``signoff/pending`` was empty, and the project has no
``tb/pending``.

Every project check passed:

.. code-block:: text

   floorplan check: all passed
   SCAN PASS  (12 chains: 11 on clk of 644 or 645 flops, 72 flops on pclk; scc and scc_eco)
   FOURSTATE PASS, and both bad cases fail as they should
   check_power_up: PASS 40 of 40 random starts
   check_power_up: bad case tests/cases/power_up_old_disable.patch fails as it should (13 of 40)
   check_clock: PASS  (scc: insertion 242.8 / 190.5 / 168.5 ps, skew 53.3 / 44.5 / 45.5 ps)
   check_clock: PASS  (scc_eco: insertion 246.1 / 193.6 / 170.3 ps, skew 54.1 / 45.9 / 45.8 ps)
   check_vt: PASS  (scc 1,989 SLVT of 43,093, 4.6%; scc_eco 2,020, 4.7%)
   review_paths: PASS  (scc DR-6 +28.6, DR-10 +24.6, DR-11 +515.9 ps; scc_eco +20.5, +22.4, +513.3 ps)
   check_banned: PASS  (43,093 instances of 86 cells), and its bad case fails as it should

Worst paths
-----------

From the sign-off reports, in both modes at each corner. Hold at FF ends at a tag macro's write
data, and DR-10 and DR-11 end or start at a macro, so those figures are estimates: the macros'
timing views are typical only, and the sign-off says so.

.. list-table::
   :header-rows: 1

   * - check
     - scc
     - scc_eco
   * - setup, func, SS
     - +23.1 ps, ``tracker.b_in_id[0]`` to ``tracker.write_error_line[25]``
     - +6.0 ps, ``tracker.b_in_id[1]`` to ``tracker.write_error_line[2]``
   * - setup, func, TT
     - +148.5 ps, ``axi_wready`` to ``wb_data.staging[0].gate.gate/ENA``
     - +142.5 ps, the same path
   * - setup, func, FF
     - +216.7 ps, ``axi_wready`` to ``wb_data.staging[0].gate.gate_clone2/ENA``
     - +212.3 ps, the same path
   * - setup, shift, SS / TT / FF
     - +459.4 / +657.1 / +768.1 ps, ``regs.hold_index[2]`` to ``regs.read_data[24]``
     - +446.2 / +648.1 / +761.6 ps, the same path
   * - hold, SS (both modes)
     - +28.8 ps, ``tracker.order[17][4]`` to ``axi_wdata[22]/SI`` (scan input)
     - +29.1 ps, the same path
   * - hold, TT (both modes)
     - +19.2 ps, ``tracker.order[7][3]`` to ``tracker.entries[22].mask[3]/SI``
     - +19.1 ps, the same path
   * - hold, FF (both modes)
     - +8.1 ps (estimate), ``lookup.u_tag[11]`` to ``lookup.way[4].tag_way.ram.macro/wd_in[11]``
     - +8.8 ps (estimate), ``lookup.u_tag[6]`` to ``lookup.way[4].tag_way.ram.macro/wd_in[6]``

Against the earlier runs
------------------------

The sign-off reports of this run were compared figure by figure with those of route-48-i and of
the ECO runs. scc's 97 figures equal route-48-i's but for the wall time of the RTL simulation
(12.1 s against 13.0 s). scc_eco's 102 figures equal eco-48-i-c's but for the same wall time; its
netlist, DEF, swap list (31 swaps) and SPEF (but for its date line) are identical to eco-48-i-c's,
and its GDS is identical in content by KLayout's layout comparison.
Against eco-48-i-b, whose repair stage stopped short of its margin (runs/eco_48_i.rst), the ECO now
makes 31 swaps instead of 18, and setup at SS rises from +3.4 to +6.0 ps; the power moves in the
fourth digit.

.. list-table::
   :header-rows: 1

   * - figure
     - route-48-i
     - release-1.0 scc
     - eco-48-i-b
     - eco-48-i-c
     - release-1.0 scc_eco
   * - setup SS / TT / FF (ps)
     - +23.1 / +148.5 / +216.7
     - +23.1 / +148.5 / +216.7
     - +3.4 / +142.5 / +212.3
     - +6.0 / +142.5 / +212.3
     - +6.0 / +142.5 / +212.3
   * - hold SS / TT / FF (ps, FF an estimate)
     - +28.8 / +19.2 / +8.1
     - +28.8 / +19.2 / +8.1
     - +29.1 / +19.1 / +8.8
     - +29.1 / +19.1 / +8.8
     - +29.1 / +19.1 / +8.8
   * - shift setup SS (ps)
     - +459.4
     - +459.4
     - +446.2
     - +446.2
     - +446.2
   * - worst slew SS (ps, limit 320)
     - 319.2
     - 319.2
     - 308.9
     - 308.9
     - 308.9
   * - insertion SS / TT / FF (ps, ``make check-clock``)
     - 242.8 / 190.5 / 168.5
     - 242.8 / 190.5 / 168.5
     - 246.1 / 193.6 / 170.3
     - 246.1 / 193.6 / 170.3
     - 246.1 / 193.6 / 170.3
   * - skew SS / TT / FF (ps)
     - 53.3 / 44.5 / 45.5
     - 53.3 / 44.5 / 45.5
     - 54.1 / 45.9 / 45.8
     - 54.1 / 45.9 / 45.8
     - 54.1 / 45.9 / 45.8
   * - clock slew TT (ps)
     - 27.2
     - 27.2
     - 28.4
     - 28.4
     - 28.4
   * - IR drop VDD / VSS
     - 1.27% / 1.90%
     - 1.27% / 1.90%
     - 1.28% / 1.93%
     - 1.28% / 1.93%
     - 1.28% / 1.93%
   * - power on the workload (mW)
     - 84.98
     - 84.98
     - 85.0995
     - 85.0999
     - 85.0999
   * - cells: synthesized, logic, placed
     - 37,470, 34,433, 43,093
     - the same
     - the same
     - the same
     - the same
   * - cells resized by the ECO
     - 
     - 
     - 18
     - 31
     - 31
   * - SLVT share
     - 4.6% (1,989)
     - 4.6% (1,989)
     - 4.7% (2,007)
     - 4.7% (2,020)
     - 4.7% (2,020)
   * - die, wire length, vias
     - 20,056 um2, 342,297 um, 493,167
     - the same
     - the same
     - the same
     - the same
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - DR-6 / DR-10 / DR-11 at SS (ps; DR-10 and DR-11 estimates)
     - +28.6 / +24.6 / +515.9
     - +28.6 / +24.6 / +515.9
     - +20.5 / +3.4 / +513.3
     - +20.5 / +22.4 / +513.3
     - +20.5 / +22.4 / +513.3

Hand-off views
--------------

``make eco-views`` wrote the views of the ECO database into ``build/scc_eco/views``: ``scc.gds``,
``scc.lef``, ``scc.v``, ``scc.spef``, ``scc_func.sdc``, ``scc_shift.sdc``, ``scc_SS.lib``,
``scc_TT.lib``, ``scc_FF.lib`` and ``scc_pins.csv``. The abstract and the pin order are identical
to the views written from eco-48-i-b's database, and the two SDC files differ from them only in
their date line. Each timing model was written in a session of its own; the clock-to-output of
``axi_awvalid`` at the smallest load reads 460.7 ps at SS, 346.5 ps at TT and 286.0 ps at FF, so
the fast model does not carry the slow delays.

IR drop at the slow corner (run ir-ss)
--------------------------------------

The sign-off judges static IR drop at its typical corner, TT at 0.7 V with the workload's power at
TT, and both databases pass there (scc 1.27% and 1.90%, scc_eco 1.28% and 1.93% on VDD and VSS).
The specification also gives the 2% as 12.6 mV at the slow corner's 0.63 V. Run ir-ss measured it:
``signoff run signoff/scc.toml --only power,ir`` and the same for ``signoff/scc_eco.toml``, each
with its own ``--out``, on release-1.0's databases, from a working copy in which ``[power]`` of
``signoff/scc_power.toml`` also named ``corner = "SS"`` (that copy was not committed):

.. code-block:: text

   scc      PASS  ir  drop/VDD: 1.4646 % (at most 2), 9.23 mV at delaybuf_26_clk (27.972, 90.99)
                      drop/VSS: 1.9706 % (at most 2), 12.4 mV at clkbuf_2_2_0_clk_regs (99.738, 67.5)
                      power_mw=84.554
   scc_eco  FAIL  ir  drop/VDD: 1.4744 % (at most 2), 9.29 mV at delaybuf_26_clk (27.972, 90.99)
                      drop/VSS: 2.0035 % (at most 2), 12.6 mV at clkbuf_2_2_0_clk_regs (99.738, 67.5)
                      power_mw=84.658

The ECO database misses the specification's 12.6 mV on VSS by 0.02 mV (12.622 mV) at the slow
corner. Its worst point is the same clock buffer near the centre as at TT, between the VSS feed
sites, on the grid whose stacks from M5 to M8 take single cuts on M6 and M7. The ECO's flavour swaps
leave the grid as it is, and the remedy, one more VSS strap or a second cut in the VSS stacks near the
centre, changes the grid and so needs a new layout. It is open at release 1.0.

Run ir-ff made the same measurement at the fast corner, with ``corner = "FF"`` in the same
uncommitted copy, on the ECO database:

.. code-block:: text

   scc_eco  FAIL  ir  drop/VDD: 1.2875 % (at most 2), 9.91 mV
                      drop/VSS: 2.0187 % (at most 2), 15.5 mV
                      power_mw=88.751

At FF, 0.77 V, the 2% is 15.4 mV, and the ECO database's VSS rise is over it by 0.14 mV. The
same run on the database before the ECO was cut off when the machine was shut down, and the
release databases went with that machine, so ``scc`` has no figure at FF. The place of the worst
point at FF was not kept either.

Not run
-------

- The Murphi models are not part of ``make release``, since they do not read the layout.
  ``make model`` ran on its own on a clean checkout of ebed15f during the release run and passed:
  2,711,824 states of the message model in 100 s and 725,674 states of the pipeline model in
  13 s, with no error and no deadlock.
- The sign-off's DRC ran its deck on 42 of the die's 208 windows, as in every run; 24,133 markers
  in 16 rules that stock blocks break too are not judged.
- The sign-off's comparison of the RTL with the netlist rests on 20,000 random cycles for 1,296 of
  22,623 compare points (the tag macros' write data), and is not a full proof there.
- There is no LVS deck for the kit: the sign-off traced the GDS's metal and vias to the cells'
  pins and extracted no device.
- Hold into the macros, DR-10, DR-11 and the macros' power rest on typical-only macro views and
  are estimates.
