Run rtl-14-c: checks out of synthesis, nets repaired with more slew margin
=========================================================================

Two things after run rtl-14-b called for a new layout.

The kit update ECO missed the slew limit at FF
----------------------------------------------

Run rtl-14-b's ``scc_eco`` failed its record sign-off on six pins at up to 320.5 ps against
320 ps at FF. All six are loads of ``net6010``: 99 loads within 13 by 17 um, behind a ``BUFx10`` of
the fast flavour that the placement's repair put there. In an OpenSTA session with the sign-off's
FF parasitics, the buffer's output switched in 28 ps and the far loads in 320.5 ps; taking the
buffer's own driver to the fast flavour changed the far loads by +0.01 ps. The slope comes from the
wires among the pins, not from the driver. The repair stage's slew step judges every corner and
listed these pins, but it can only take a driver to the faster flavour, and this one already was.
The kit update ECO may change no wire and move no cell, so the margin has to be left before it. The
same net read 316.1 ps at FF on ``scc``.

At global route such nets were repaired to 25% under the limit (240 ps), and ``net6010`` passed at
that. Routed, it read at least 32% more. The repair at global route now works to 35% under the
limit (208 ps). On rtl-14-b's placement, tried in a checkout of its own, the repair put 298
buffers in 90 nets (213 in 61 before), left setup at +3.6 ps at SS and hold at +14.6 ps at FF, and
the worst slew after the repair was 208 ps (estimates).

The response checks' second mend changed the netlist
----------------------------------------------------

The checks at commit f1572a8 kept one bit for each ID of a burst owed over a core reset.
Two such resets can leave two bursts with one ID, which AXI4 answers in the order of their
addresses, and the second response then stopped the simulation in the tracker::

   %Error: scc_tracker.sv:519: Assertion failed in scc_tb.dut.tracker

The checks now count the owed responses for each ID, summed over the core resets, and accept that
many. Synthesized with the count in place, the netlist came out at 37,539 cells against 38,015:
synthesis reads the checks' registers before it drops them, and that changes how the rest is
mapped. The checks of the tracker and the fence are therefore left out of synthesis (``SYNTHESIS``
is defined for it). With them left out, f1572a8's checks and the counting checks give the same
netlist, byte for byte (sha256 936d7893...; 37,649 cells), so a later change confined to the checks
leaves the netlist as it is. This netlist differs from rtl-14-b's, and this run lays it out.

The bench's ``+test=reset_core`` and ``+test=power_up`` gained a part ``twice_held``: two releases
whose responses the fabric holds, a timed-out core reset after each (in ``power_up``, a power-on
reset without a fabric reset after the second), then every held burst answered in address order
for each ID, 1,500 to 2,500 cycles after the core left reset, with two responses of one ID back to
back at the closest. Seeds 1 to 40 of the part:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_core``, 48 / 16 entries
     - ``power_up``, 48 / 16 entries
   * - f1572a8's tracker
     - 37 of 40 fail / 40 of 40 fail
     - 37 of 40 fail / 40 of 40 fail
   * - the counting checks
     - 40 of 40 pass / 40 of 40 pass
     - 40 of 40 pass / 40 of 40 pass

The three seeds that pass on f1572a8's tracker at 48 entries (3, 22 and 35) start with a response
of an ID beyond the entries, which that tracker took as a late response to an entry in use, and
which switched its count checks off for the whole run. The checks now count nothing for such an
ID. With that in place, a copy of the counting checks that clears an ID's count at its first
response, as one bit per ID did, fails in those seeds and in seed 28 as well.

The run
-------

``make gds eco THREADS=14`` ran in one checkout on 2026-12-24, with ``build/`` a folder under
/var/cache, from 15:20:19 to 16:56:28, on the RTL of commit 3ef6412 (its synthesized part is that of
the run's start) and the flow of commit c937033. The outline, pins, macro places and grid are
release 1.3's.

.. list-table::
   :header-rows: 1

   * - stage
     - end, figures (OpenROAD)
   * - synthesis
     - 15:21:07; 37,649 cell instances
   * - floorplan, placement
     - 15:25:27; 37,136 cells, 53.02% of the core; setup +40.8 ps at SS (ideal clocks, estimated
       wires)
   * - clock tree
     - 15:27:55; 9 buffers in 6 tree nets longer than 60 um; port registers within 32.1 ps of the
       mean at FF (19 over 30 ps); after repair setup +2.6 ps at SS, hold +9.0 ps (SS) and +4.7 ps
       (FF), skew 64.0 ps (SS) and 54.1 ps (FF)
   * - global route
     - 15:40:14; no overflow (24.98% of the resources used, M3 the fullest at 43.09%); 254 buffers
       in 94 nets for slew and capacitance; setup -28.1 ps at SS before repair and +1.9 ps after,
       hold +21.6 ps (SS) and +14.7 ps (FF); worst slew 207.8 ps; skew 66.4 ps (SS) and 57.4 ps
       (FF) (estimates)
   * - detailed route
     - 16:51:13; 16,385, 2,872, 1,934, 96, 2 and 2 violations for the optimization passes, 0 after
       the stubborn-tiles pass, 1 h 9 min 26 s (router); 346,737 um of wire and 503,604 vias
   * - repair stage of ``scc``
     - setup +4.7 ps at SS routed and extracted, +6.0 ps after 15 swaps (one endpoint under its
       5 ps margin); hold +21.8 ps (SS) and +8.6 ps (FF); no pin over the slew step's 288 ps
   * - final of ``scc``
     - 16:53:59
   * - kit update ECO ``scc_eco``
     - 16:56:28; setup -13.8 ps at SS with the raised capacitance, +12.8 ps after 26 setup swaps;
       hold +22.3 ps (SS) and +10.7 ps (FF); no pin over the slew step's 288 ps, so no slew swap

Record sign-offs
----------------

The two record sign-offs (``signoff run signoff/scc.toml --record`` and ``signoff/scc_eco.toml
--record``, seven jobs each, side by side, 17:01 to 17:37) failed only on the three rows that
``signoff/pending`` still held for runs rtl-14-a and rtl-14-b, under which nothing failed any more::

   fail pending/port_skew/func/FF/clk: nothing fails under the pending row scc:clocks:port_skew/func/FF/clk: remove the row
   SIGNOFF FAIL scc (not signed off): 27 passed; failed: clocks
   fail pending/slew/*/FF: nothing fails under the pending row scc_eco:electrical:slew/*/FF: remove the row
   SIGNOFF FAIL scc_eco (not signed off): 27 passed; failed: clocks, electrical

The rows were removed, and the figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - scc
     - scc_eco
   * - setup SS / TT / FF (ps)
     - +6.0 / +154.3 / +223.9
     - +12.8 / +147.5 / +217.9
   * - hold SS / TT / FF (ps)
     - +21.8 / +17.0 / +8.6
     - +22.3 / +17.6 / +10.7
   * - port registers from the mean at FF (ps, bound 55.6)
     - 31.0
     - 31.0
   * - worst slew at SS / FF (ps, limit 320)
     - 254.1 / 248.3
     - 260.5 / 254.0
   * - clock skew, clock slew at TT (ps)
     - 63.3, 24.1
     - 63.4, 25.9
   * - IR drop VSS at TT, power
     - 0.90%, 84.57 mW
     - 0.90%, 84.69 mW
   * - synthesized cells (the sign-off's count), placed cells, utilization
     - 37,639, 43,697, 58.6%
     - the same, 26 cells resized
   * - bench: lookup, release, acquire, release at WB_LIMIT 16 (cycles)
     - 4,095, 8,218, 267, 15,934
     - the same
   * - mutants, coverage of lines and branches
     - 29 of 30 and 20 of 20; 99.77%, 99.72%
     - the same

The slow corner's worst slew is now at ``_44501_/C``, 60 ps under the limit, and ``net6010``'s
kind of net is gone. Setup at SS on ``scc`` (+6.0 ps) is thinner than in rtl-14-b (+9.9 ps).

Both levels were signed off at the release bars in run release-1.4 (runs/release_1_4.rst).
