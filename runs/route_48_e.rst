First routed layout and whole sign-off (run route-48-e)
=======================================================

Run route-48-e took the frozen RTL (657e3a8) from the grid to a routed GDS with the flow of commit
3e6bbe1 (leaf balance and scan regrouping after the tree, VDD bump origin at 14, 13 um, 0.792 um M5
straps over the macros), and the route stage of commit bd2792a. Synthesis and the floorplan before
the grid came from run route-48-d, whose inputs are the same. Stages ran one at a time at eight
threads, and detailed routing at fourteen.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 36,993 cells, 52.89%, setup +51.8 ps at SS
   * - clock tree and repair
     - skew 64.8 ps (SS) and 51.2 ps (FF), insertion 281.4 ps; setup +5.9 ps, hold +9.4 ps (SS) and +5.0 ps (FF); 1,851 hold buffers
   * - global route and repair
     - no overflow, 24.1% of resources; setup +3.4 ps, hold +17.2 / +14.1 ps; skew 82.2 ps at SS with global-route wires
   * - detailed route
     - 12,765, 1,684, 1,103 and 25 router markers after the first four passes, none after the fifth; 1 h 44 min at fourteen threads; no antenna violation (the kit's LEF has no antenna rules)
   * - extracted, before any repair
     - setup -12.2 ps at SS on 5 endpoints (TNS -32.4 ps), hold +19.5 ps (SS) and +7.6 ps (FF); skew 85.2 ps (SS) and 74.2 ps (FF), insertion 279.8 ps
   * - repair on the routed database
     - given up: after 92 leaf delay buffers and 23 flavour swaps, the incremental global and detailed route of the 501 touched nets showed 578,920 router markers at 30% of its first pass; the final stage ran on the routed database instead
   * - final
     - 42,201 placed cells, 56.1% of the core, 344.8 mm of wire, 476,104 vias

The whole sign-off (``signoff run signoff/scc.toml -j 12 --record``, all checks, both modes, SS, TT and
FF) then read:

.. code-block:: text

   SIGNOFF FAIL scc (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, power, ir, drc,
   slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  equiv        macros: 2 of 652 macro inputs differ from the synthesised netlist:
                      lookup.state_bank[1].state_ram.macro/wclk, lookup.state_bank[0].state_ram.macro/wclk
   FAIL  drc          rule/M6.W.2: 149 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
                      rule/M7.W.2: 37 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
   FAIL  clocks       slew/func/TT: 181.5 ps (at most 60), tracker.entries[6].line[29]$_DFF_P_/CLK;
                      240 of 7162 pins over
   FAIL  slack        setup/func/SS: -0.012226 ns, _65527_/QN to burst_line[6]$_DFF_P_/D
   PASS  lvs, routing (no router marker), placement, grid, crossings, bench, coverage, mutants, sdc,
         exceptions, corners, parasitics, macros, size, design, goals

Most of the failures have one cause. The flow's macro clock step took both clock pins of each state
macro off the net before the tree, but kept only the last of them in its table, so that ``wclk`` of
both state macros was never connected again. The final netlist therefore fails every gate-level run
(gatesim, and the workload behind power and ir), equivalence, the structure check's undriven nets, and
leaves the 144 write inputs of the state macros unconstrained. The table is fixed, and the project's
clock check now fails when any macro clock pin is missing from the tree; on this run it reports
``2 of 12 macro clock pins are not on the clk tree``. Detailed routing, LVS, the routing trace and the
placement checks pass on this layout.

The rest are separate faults, each with a row in signoff/pending: the M6 and M7 landing pads of the
grid's via stacks are wider than the deck's 640 nm (the M8 straps are 1.6 um wide and the M5 straps
over the macros 0.792 um), the long gated leaves of the tracker entries give clock slews of up to
181.5 ps at TT, the scan outputs have no port buffer, and shift mode timed hold and removal from the
reset inputs, which shift holds inactive. None of these was seen before this run, because no earlier
run had reached a routed GDS.

The project's own checks on the same layout (the commands of ``make signoff``, run one by one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power sources against the floorplan
     - pass (390 VDD and 270 VSS points)
   * - floorplan, pins and scan chains on the placed database
     - pass; 12 chains of 644 to 645 flops and one of 72, no flop outside them
   * - scan shift through every chain of the final netlist
     - pass
   * - four-state reset simulation and its two bad cases
     - pass; both bad cases fail as they should
   * - clock insertion delay and skew, macro clock pins included
     - fail: ``2 of 12 macro clock pins are not on the clk tree`` (the state macros' wclk); the check
       gained this test in this pass, and this layout is the bad input it was seen to fail on
   * - SLVT share
     - pass, 1,099 of 42,201 cells (2.6%)
   * - routed slack of the review's paths at SS
     - pass: DR-6 +48.6 ps, DR-10 +45.4 ps, DR-11 +533.5 ps
   * - bad cases of the clock, SLVT and review-path checks
     - fail: the clock check's tight-limit case stops on the missing macro clock pins before it
       reaches the skew line that the case looks for, so that case could not be shown on this layout

Run route-48-g
--------------

Run route-48-g repeats route-48-e from its placed database with the fixed macro clock step (flow of
commit 8c631ae for the tree, global and detailed route, and of cddaac2 for the repair and final
stages). The tree now has 7,102 sinks, the two wclk pins included. Global routing ended with no
overflow after 5 rounds, setup -3.2 ps and hold +17.0 / +14.5 ps after repair, and skew 79.1 ps at SS on
global-route wires. Detailed routing converged in seven passes (13,157, 1,806, 1,099, 24, 6, 6 and 0
markers) in 1 h 38 min at fourteen threads. On the extracted wires, before the repair stage:

.. code-block:: text

   SS setup: wns -12.8 ps, tns -25.0 ps
   SS hold: wns 17.0 ps, tns 0.0 ps
   FF hold: wns 5.3 ps, tns 0.0 ps
   SS clk: 7102 sinks, insertion 267.5 ps, skew 72.3 ps
   FF clk: 7102 sinks, insertion 184.8 ps, skew 58.3 ps

The repair stage swapped the data path cells of the failing paths to SLVT, which gave +13.5 ps at SS
with hold unchanged; skew was under its limit, so no tree cell was swapped. These are OpenROAD figures.
The final stage read the same, and the project's clock check passes on the final database at every
corner:

.. code-block:: text

   check_clock: SS insertion 267.5 ps (limit 350), skew 72.3 ps (limit 80), 7102 clock pins with 12 of macros: pass
   check_clock: TT insertion 211.7 ps (limit 350), skew 61.4 ps (limit 80), 7102 clock pins with 12 of macros: pass
   check_clock: FF insertion 184.8 ps (limit 350), skew 58.3 ps (limit 80), 7102 clock pins with 12 of macros: pass

No sign-off run has been made on this layout yet, so the via pad widths, the clock slew of the long
leaves and the scan output buffers, which this run does not change, are still expected to fail there.

Sign-off of route-48-g
----------------------

The whole sign-off (``signoff run signoff/scc.toml -j 12 --record``, signoff 1.6d) on the final database
and GDS of route-48-g ended in SIGNOFF FAIL. With both write clocks on the tree, the gate-level runs,
equivalence, the RTL comparison, structure, the power run (83.35 mW at TT), IR drop and the constrained
check all passed; they failed only on their pending rows, which no longer had anything to hold. Setup at
SS passed at +13.4 ps. The new failures were:

.. code-block:: text

   FAIL  routing      5 of 17 items passed
           fail rules/Min_Area/M2: 14503 ...
           fail rules/Corner_Spacing/M3: 2871 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 5.823 um, ...
   FAIL  drc          2 of 9 items passed
           fail rule/V1.M2.EN.2: 9644 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  slack        39 of 43 items passed
           fail output_setup/shift/SS: -3.4306 ns (at least 0), por_n to xbar_req_ready; 5 of 416 endpoints miss

Diagnosis: the repair stage extracted the routed database and then wrote it as 5_eco.odb, and
extraction drops the router's patches, so the minimum-area and enclosure patches of every net were
lost (route-48-e had no such markers, since its repair stage did not run). The repair stage now lists
its flavour swaps and makes them on the routed database in a session of its own
(``flow/lib/eco_apply.tcl``). The shift-mode miss came from the core-period bound on por_n, which also
bounded its paths to the five handshake outputs, against their output delay of 4 ns in shift mode; the
bound now ends at registers (a bound of the shift period broke the locked limit on set_max_delay).

Run route-48-h
--------------

Run route-48-h is route-48-g's routed database through the repair stage as it is now (commit 7bc1837:
35 flavour swaps listed, then made on the routed database) and the final stage. The whole sign-off on it
(``-j 8 --record``; the shift constraints still had the shift-period bound, since replaced) ended in
SIGNOFF FAIL with routing (no violation), LVS and the GDS wire comparison passing:

.. list-table::
   :header-rows: 1

   * - figure
     - route-48-h (sign-off)
   * - setup WNS, func, SS / TT / FF
     - +13.4 / +139.3 / +206.2 ps
   * - hold WNS, func, SS / TT / FF
     - +17.0 / +14.4 / +5.3 ps
   * - shift setup and hold
     - +508.3 ps setup at SS; hold as in func
   * - clock skew, mean arrival (SS)
     - 72.3 ps, 226.2 ps; port registers within 35.2 ps of the mean
   * - clock slew at TT
     - 116.5 ps at tracker.entries[10].line[25]/CLK, 226 of 7,162 pins over 60 ps
   * - DRC (42 sampled windows)
     - 149 M6.W.2 and 37 M7.W.2 (the grid's via stack pads); no other judged rule
   * - power, IR drop
     - 83.35 mW at TT (74.49 mW of it the macros); 1.31% VDD, 1.32% VSS
   * - cells, area
     - 34,433 logic cells (42,239 placed), 56.1% of the core
   * - electrical
     - port_buffers: 11 scan_out ports with no buffer

The remaining failures were the sdc limit on set_max_delay (the shift-period bound, 10 ns against
1.111 ns), the clock slew at TT, the grid's pad widths and the scan output buffers, and eight pending
rows with nothing left to hold. A bound to registers only, tried next, failed the early sign-off in
continuous integration: sign-off then took por_n for a clocked input with its hold cut (constrained
port_hold) and wanted a 4 ns input delay for it (sdc input_delay/shift). Shift mode now holds the three
reset inputs at 1 by case analysis, as it holds scan_en and scan_mode, and the early sign-off on
route-48-g's placed database passes sdc, constrained and exceptions with it. The grid and the scan output buffers are
changed in the flow (commit 7bc1837) and need a rebuild from the floorplan.
