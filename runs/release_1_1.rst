Run release-1.1: make release on a clean checkout
=================================================

A fresh clone of the repository in a folder of its own, with ``build/`` an empty folder under
/var/cache, on 2026-12-22. The clone was made at commit 57ac1d2 at 01:19, and ``make gds eco
THREADS=14`` built every stage from the RTL to the GDS of both databases there. The record of the
layout's figures (``runs/signoff.csv``, renewed by ``make record`` on run route-48-m's identical
databases) was committed after that, so the checkout was then moved on to commit 3a45e31, the
release, and ``make release THREADS=14 SIGNOFF_JOBS=12`` ran in it from 04:09. The two commits
between 57ac1d2 and 3a45e31 change only files under ``runs/`` (``signoff.csv``, the two layout
pictures, the run table and route-48-m's record), none of which is an input of a stage; ``make
release`` rebuilt no stage (every stamp matched) and carried out the sign-offs, the project's
checks, the hand-off views and the sign-offs at the release bars. This is two commands where the
plan named one: the record that ``make release`` compares with had to exist before the release
commit, and a single ``make release`` from a clean checkout of 3a45e31 would not have ended within
this session. The layout pictures that the flow drew in the checkout equalled the committed ones
byte for byte, and were set back to the committed files before the move.

``make release`` runs ``make signoff`` (every stage from the RTL to GDS, the sign-off of scc, the
project's checks, the kit update ECO with its sign-off, its checks and the hand-off views, and
``make check-ir``, the sign-off's power and IR checks at SS and FF on both databases) and then
``signoff run --release`` on both databases, each into a folder of its own.

Stages
------

The early stages shared the machine with run route-48-m's detailed routing at the lowest priority
until 02:08. This run's detailed routing was then held (stopped by signal) from 02:08:17 to 02:34:39,
before the router began, while route-48-m's ran; from 02:34 it shared the machine with route-48-m's
sign-offs and the project's checks, first at the lowest priority and from 03:14 at the normal one.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - against route-48-m
   * - synthesis
     - 1 min 2 s
     - ``1_synth.v`` bit-identical, and so release 1.0's (sha256 84b25cb6...)
   * - floorplan and grid
     - 9 s and 26 s
     - both databases bit-identical
   * - global placement and placement
     - 7 min 18 s and 1 min 12 s
     - both databases bit-identical
   * - clock tree
     - 4 min 34 s
     - database bit-identical
   * - global route
     - 33 min 49 s (at the lowest priority, beside route-48-m's detailed routing)
     - the same report: 652 buffers for the scan enable's split, no overflow, 1,894 hold buffers,
       setup -5.3 ps and hold +26.7 / +13.5 ps after repair
   * - detailed route
     - 1 h 53 min 55 s of stage, of which 26 min 22 s held; the router's own count 1 h 26 min 0 s
     - the same markers after every pass (12,000, 2,319, 1,760, 49, 10, 2, 2 and 0), the same wire
       length (348,475 um) and via count (505,959)
   * - repair stage
     - 2 min 15 s
     - the same 30 swaps (``eco_swaps.txt`` identical)
   * - final
     - 1 min 26 s
     - ``6_final.def`` identical past its header, ``6_final.v`` bit-identical, ``6_final.spef``
       identical but for its date line; the GDS identical in content by KLayout's layout
       comparison (``LayoutDiff``)
   * - kit update ECO (repair, slew step, swaps, final stage)
     - 3 min 32 s
     - the same 62 swaps; DEF, netlist, SPEF and GDS as for the final stage

The router took 1 h 26 min here and 1 h 14 min 50 s in route-48-m, both at fourteen threads on a
shared machine, against 3 h 44 min in release 1.0's run: the aim of about 2 h is reached.

The layout is route-48-m's: the same cells, places, masters, wires and vias in the DEF, and the same
netlist. The databases from global route on differ from route-48-m's in part of their bytes, as
release 1.0's did from route-48-i's, while the DEF, netlist, SPEF and GDS content are the same.

``make release``
----------------

From 04:09:22 in the checkout at commit 3a45e31, alone on the machine. It rebuilt no stage: every
stamp matched, and the databases kept the times of the first command (final stage of the ECO
04:09:20). The times below are those of the reports and logs that each step wrote last.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - wall time
   * - ``signoff run signoff/scc.toml`` (twelve jobs)
     - 04:09:22
     - 11 min 19 s
   * - the project's checks on scc (power sources, floorplan and scan, scan shift, four-state reset
       with its bad cases, power-up from 40 random starts with its bad case, clock, SLVT share,
       review paths, the checks' bad cases)
     - 04:20:41
     - 6 min 50 s
   * - ``signoff run signoff/scc_eco.toml`` (the ECO database was already built)
     - 04:27:31
     - 13 min 27 s
   * - the project's checks on scc_eco (banned cells with its bad case, scan shift, clock, SLVT
       share, review paths) and the hand-off views of the ECO database (``make eco-views``)
     - 04:40:58
     - 7 min 3 s
   * - ``make check-ir``: power and IR at SS and FF on both databases, and the bad case
     - 04:48:01
     - 5 min 26 s
   * - ``signoff run signoff/scc.toml --release`` into ``build/signoff/release_scc``
     - 04:53:27
     - 12 min 32 s
   * - ``signoff run signoff/scc_eco.toml --release`` into ``build/signoff/release_scc_eco``
     - 05:05:59
     - 12 min 40 s

``make release`` ended at 05:18:39 with exit status 0, after 69 min 17 s. The release run took
3 h 58 min 57 s of wall time from the clone to the end (2 h 49 min 38 s for ``make gds eco``, with
26 min 22 s of it held, and 69 min 17 s for ``make release``), against 6 h 40 min 51 s for release
1.0, whose detailed routing alone took 3 h 47 min.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release bars (--release, into build/signoff/release_scc and build/signoff/release_scc_eco):
   SIGNOFF PASS scc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first two lines are the ordinary sign-offs of ``make signoff``, the last two the runs at the
release bars; each report at the release bars lists nothing as not run. Every figure of the four
reports equals route-48-m's (``make record``) but for the RTL simulation's wall time. The
``record`` check passed all 18 of its items for both names, at the ordinary and at the release
bars: the 16 recorded figures each within its bound of the committed ``runs/signoff.csv``, none
missing and none unlisted. ``goals`` passed four items for scc (release drain 8,219 cycles,
acquire 267, lookup 4,095, die 20,056 um2 of at most 20,100) and six for scc_eco (the same, and no
cell moved or removed). ``frozen`` passed seven items for scc_eco: no change to ports, logic, clock
tree, placement, pins, pin order or outline. ``signoff/pending`` was empty, and the project has no
``tb/pending``.

Every project check passed:

.. code-block:: text

   check-power-sources: the committed sources equal the floorplan's
   floorplan check: all passed
   SCAN PASS  (12 chains: 11 on clk of 644 or 645 flops, 72 flops on pclk; scc and scc_eco)
   FOURSTATE PASS, and both bad cases fail as they should
   check_power_up: PASS 40 of 40 random starts
   check_power_up: bad case tests/cases/power_up_old_disable.patch fails as it should (13 of 40)
   check_clock: PASS  (scc: insertion 255.5 / 203.8 / 177.7 ps, skew 56.2 / 50.4 / 48.5 ps)
   check_clock: PASS  (scc_eco: insertion 259.3 / 206.8 / 180.3 ps, skew 57.3 / 51.4 / 49.5 ps)
   check_vt: PASS  (scc 2,104 SLVT of 44,024, 4.8%; scc_eco 2,166, 4.9%)
   review_paths: PASS  (scc DR-6 +36.3, DR-10 +34.2, DR-11 +520.5 ps; scc_eco +28.1, +38.7, +517.2 ps)
   check_banned: PASS  (44,024 instances of 89 cells), and its bad case fails as it should
   check-ir: PASS on scc and scc_eco at SS and FF; the bad case fails on IR as it should

Static IR drop
--------------

The sign-off's own ``power`` and ``ir`` checks: at TT inside each sign-off, and at SS and FF by
``make check-ir`` (``signoff/scc_ir_ss.toml``, ``scc_ir_ff.toml``, ``scc_eco_ir_ss.toml`` and
``scc_eco_ir_ff.toml``, each into its own folder). The bad case, fed at one point of each rail
(``tests/cases/scc_ir_one_site.toml``), read 29.8% on VDD and 20.5% on VSS and failed on IR.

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

Every figure is under the 1.8% aim, on both rails at every corner. The worst VSS point is state
macro 0 at every corner, and so is the worst VDD point at SS and TT; at FF the worst VDD point is
the clock buffer of tag macro 4 (``clkbuf_macro_1_...``).

Worst paths
-----------

From the sign-off reports, in both modes at each corner. Hold at FF ends at a tag macro's address,
and DR-10 and DR-11 end or start at a macro, so those figures are estimates: the macros' timing
views are typical only, and the sign-off says so.

.. list-table::
   :header-rows: 1

   * - check
     - scc
     - scc_eco
   * - setup, func, SS
     - +6.7 ps, ``lookup.history_valid`` to ``alloc_line[16]``
     - +20.2 ps, ``axi_wready`` to ``wb_data.staging[1].gate.gate/ENA``
   * - setup, func, TT
     - +148.8 ps, ``axi_wready`` to ``wb_data.staging[0].gate.gate_clone2/ENA``
     - +141.4 ps, the same path
   * - setup, func, FF
     - +213.7 ps, the same path
     - +208.7 ps, the same path
   * - setup, shift, SS / TT / FF
     - +459.5 / +657.5 / +766.8 ps, ``regs.hold_index[2]`` to ``regs.read_data``
     - +447.2 / +649.3 / +761.9 ps, the same paths
   * - hold, SS and TT (both modes)
     - +25.3 and +17.0 ps, ``tracker.order[20][5]`` to ``tracker.entries[24].line[5]/SI``
     - +25.1 and +17.0 ps, the same path
   * - hold, FF (both modes)
     - +7.6 ps (estimate), ``lookup.u_set[0]`` to ``lookup.way[3].tag_way.ram.macro/addr_in[0]``
     - +9.1 ps (estimate), the same path

Against release 1.0
-------------------

Release 1.0's figures are those of run release-1.0 (runs/release_1_0.rst) and, for IR drop at SS
and FF, of runs ir-ss and ir-ff on its databases; release 1.1's are this run's sign-offs at the
release bars, ``make check-ir`` and the project's checks. Slack, slew, insertion and skew are in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - scc, release 1.0
     - scc, release 1.1
     - scc_eco, release 1.0
     - scc_eco, release 1.1
   * - IR drop SS (0.63 V), VDD / VSS
     - 1.46% / 1.97%
     - 0.73% / 1.11%
     - 1.47% / 2.0035%
     - 0.73% / 1.12%
   * - IR drop TT (0.70 V), VDD / VSS
     - 1.27% / 1.90%
     - 0.59% / 0.90%
     - 1.28% / 1.93%
     - 0.59% / 0.90%
   * - IR drop FF (0.77 V), VDD / VSS
     - not measured
     - 0.51% / 0.75%
     - 1.29% / 2.0187%
     - 0.51% / 0.76%
   * - power on the workload at TT (mW)
     - 84.98
     - 85.09
     - 85.10
     - 85.22
   * - detailed routing, fourteen threads
     - 3 h 44 min (router), 3 h 47 min (stage)
     - 1 h 26 min 0 s (router; 1 h 14 min 50 s in route-48-m)
     - (no routing)
     - (no routing)
   * - wire length, vias
     - 342,297 um, 493,167
     - 348,475 um, 505,959
     - the same
     - the same
   * - setup SS / TT / FF
     - +23.1 / +148.5 / +216.7
     - +6.7 / +148.8 / +213.7
     - +6.0 / +142.5 / +212.3
     - +20.2 / +141.4 / +208.7
   * - hold SS / TT / FF (FF an estimate)
     - +28.8 / +19.2 / +8.1
     - +25.3 / +17.0 / +7.6
     - +29.1 / +19.1 / +8.8
     - +25.1 / +17.0 / +9.1
   * - shift setup SS
     - +459.4
     - +459.5
     - +446.2
     - +447.2
   * - insertion SS / TT / FF (``make check-clock``)
     - 242.8 / 190.5 / 168.5
     - 255.5 / 203.8 / 177.7
     - 246.1 / 193.6 / 170.3
     - 259.3 / 206.8 / 180.3
   * - skew SS / TT / FF
     - 53.3 / 44.5 / 45.5
     - 56.2 / 50.4 / 48.5
     - 54.1 / 45.9 / 45.8
     - 57.3 / 51.4 / 49.5
   * - worst slew at SS (limit 320)
     - 319.2
     - 267.3
     - 308.9
     - 283.8
   * - clock slew at TT (limit 60)
     - 27.2
     - 30.8
     - 28.4
     - 33.0
   * - cells placed at the end, SLVT share
     - 43,093, 4.6% (1,989)
     - 44,024, 4.8% (2,104)
     - 43,093, 4.7% (2,020)
     - 44,024, 4.9% (2,166)
   * - ECO flavour swaps
     - 
     - 
     - 31
     - 62
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The thin margins of release 1.0, on this layout:

- Worst slew at SS: 267.3 ps on scc (``place5502/A``) and 283.8 ps on scc_eco, against 319.2 and
  308.9 ps; better. On the first layouts with the new grid the worst net was the scan enable's
  branch to the tracker's clock gates and their clones, 57 loads behind one BUFx24 (361.1 ps at SS
  in route-48-k, 331.9 ps in route-48-l). The repair at global route sizes and buffers along a net
  but does not split its loads, so the flow now splits every scan enable net of more than 16 loads
  into groups by position, each behind a buffer at its centre (652 buffers), and the repair works
  to 25% under the limit. The limit is unchanged.
- Hold at FF: +7.6 ps on scc and +9.1 ps on scc_eco, against +8.1 and +8.8 ps; 0.5 ps worse on
  scc, 0.3 ps better on scc_eco, both estimates into a tag macro's input. Global route repaired hold
  to +13.5 ps at FF with its 15 ps margin, and extraction after routing read 5.9 ps less, as the
  flow's settings record for release 1.0.
- Setup at SS: +6.7 ps on scc, against +23.1 ps; worse. The split's buffers and the repair at
  global route leave the layout with 931 more cells than release 1.0's and 6,178 um more wire, and
  setup read -9.9 ps after routing; the repair stage on the routed database swaps flavours until no
  endpoint is under its 5 ps margin and stops there (30 swaps). On scc_eco setup is +20.2 ps
  against +6.0 ps, since the ECO's one round of 62 swaps took it past the margin.

Hand-off views
--------------

``make eco-views`` wrote the views of the ECO database into ``build/scc_eco/views``: ``scc.gds``,
``scc.lef``, ``scc.v``, ``scc.spef``, ``scc_func.sdc``, ``scc_shift.sdc``, ``scc_SS.lib``,
``scc_TT.lib``, ``scc_FF.lib`` and ``scc_pins.csv``. The abstract, the netlist, the pin order and
the three timing models are identical to the views written from route-48-m's ECO database, and the
two SDC files differ from them only in their date line. The abstract's outline, pins and pin order
are release 1.0's. Each timing model was written in a session of its own; the clock-to-output of
``axi_awvalid`` at the smallest load reads 493.9 ps at SS, 374.7 ps at TT and 311.7 ps at FF, so
the fast model does not carry the slow delays.

Not run
-------

- A single ``make release`` from a clean checkout of 3a45e31 was not run; the release run is the
  two commands above in one clean checkout, with no stage rebuilt by the second.
- The Murphi models are not part of ``make release``, since they do not read the layout.
  ``make model`` ran on its own on a clean clone of a62a75d after the release run and passed:
  2,711,824 states of the message model in 80 s and 725,674 states of the pipeline model in 10 s,
  with no error and no deadlock (1 min 41 s in all; ``rumur`` from Debian was installed for it).
- The sign-off's DRC ran its deck on 42 of the die's 208 windows, as in every run; 40,634 markers
  of stock classes are not judged.
- The sign-off's comparison of the netlist with the synthesised netlist ran with ``scan_en`` and
  ``scan_mode`` at 0 and proved every output, register and macro input (652 of 652) equal; the
  twelve scan outputs are not compared there, and the chains are checked by ``make check-scan``.
- There is no LVS deck for the kit: the sign-off traced the GDS's metal and vias to the cells' pins
  and extracted no device.
- Hold into the macros, DR-10, DR-11 and the macros' power rest on typical-only macro views and
  are estimates.
