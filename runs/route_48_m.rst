Run route-48-m: the release 1.1 layout
======================================

Run route-48-l's clock tree database routed again with the flow of commit 6a5fe94, whose global-route
stage splits every scan enable net of more than 16 loads into groups by position, each behind a
BUFx12f at its centre (``make gds THREADS=14``, then ``make record THREADS=14 SIGNOFF_JOBS=10``).
Synthesis, floorplan, grid, placement and clock tree are route-48-k's and route-48-l's: every stage
up to the clock tree kept its stamp, and ``1_synth.v`` is release 1.0's netlist (sha256
84b25cb6...). Detailed routing shared the machine with the early stages of the release run, at the
lowest priority, until 02:08.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-48-m
     - route-48-l
   * - global route
     - 652 buffers split the scan enable's loads; no overflow; before repair setup -36.5 ps at SS and
       hold -5.0 ps at FF; the repair added 217 buffers for slew and capacitance and 1,894 hold
       buffers; after repair setup -5.3 ps (TNS -5.3), hold +26.7 ps (SS) and +13.5 ps (FF),
       insertion 275.0 ps and skew 55.4 ps at SS (estimates)
     - no split; after repair setup +0.1 ps, hold +21.4 and +14.3 ps
   * - detailed route
     - 12,000, 2,319, 1,760, 49, 10, 2, 2 and 0 markers after its eight passes, clean after
       1 h 14 min 50 s (passes of 13 min 34 s, 23 min 19 s, 19 min 6 s and 12 min 34 s first);
       348,475 um of wire, 505,959 vias
     - 16,165, 2,811, 1,994, 67, 2, 2 and 0; 1 h 4 min 18 s; 342,637 um, 499,119 vias
   * - repair stage (extracted)
     - setup -9.9 ps at SS (4 endpoints under 0 ps) before the swaps, +6.7 ps after 30 swaps in
       round 0; round 1 found no endpoint under the 5 ps margin; the slew step found no pin over
       288 ps; hold +25.3 ps (SS) and +7.6 ps (FF)
     - -4.4 ps, +8.7 ps after 20 swaps; 28 pins over 288 ps
   * - final (extracted)
     - setup +6.7 ps at SS, hold +25.3 ps (SS) and +7.6 ps (FF); insertion 255.5 ps and skew
       56.2 ps at SS; port registers within 36.8 ps of the mean at SS
     - +8.7 ps, +21.2 and +8.2 ps; 255.9 and 56.0 ps; 38.0 ps

Sign-off
--------

``make record`` ran the sign-off of both databases and wrote their figures into
``runs/signoff.csv`` (30 min 49 s with the ECO's stages):

.. code-block:: text

   SIGNOFF PASS scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The scan enable's slew is closed: the
worst pin over all nets reads 267.3 ps at SS (``place5502/A``), 248.5 ps at TT and 246.1 ps at FF
(``_61426_/B``) on scc, and 283.8, 264.0 and 256.7 ps (``place5502/A``) on scc_eco, against the
320 ps limit; no pin is over it. Setup +6.7 ps at SS (``lookup.history_valid`` to
``alloc_line[16]``), +148.8 ps at TT and +213.7 ps at FF; hold +25.3, +17.0 and +7.6 ps at SS, TT and
FF, the last into ``lookup.way[3].tag_way.ram.macro/addr_in[0]`` and an estimate, since the macros'
timing views are typical only; shift setup +459.5 ps at SS. Skew 56.2 ps, port skew 36.8 ps, clock
slew 30.8 ps at TT. IR drop at TT 0.59% (4.14 mV) on VDD and 0.90% (6.33 mV) on VSS at 85.09 mW, at
state macro 0. DRC: 0 markers in the judged rules, 40,634 of stock classes.

Setup at SS fell from +8.7 to +6.7 ps. The split added 652 buffers to the scan enable, and the
repair at global route 1,894 hold buffers, so the routed design has 656 more cells (44,024) and
5,838 um more wire; the repair stage works to its 5 ps margin and stops there, as it did.

Project checks and the ECO
--------------------------

Every project check passed on this layout (``make`` of each in turn, 03:14 to 03:23): the committed
power sources against the floorplan, the floorplan and scan check, the shift through all 12 chains,
the four-state reset check with its two bad cases, the power-up run from 40 random starts with its bad
case (13 of 40), insertion delay 255.5, 203.8 and 177.7 ps and skew 56.2, 50.4 and 48.5 ps at SS, TT
and FF (macro clock pins included), SLVT 4.8% (2,104 of 44,024 cells), the review paths (DR-6
+36.3 ps, DR-10 +34.2 ps, DR-11 +520.5 ps at SS, the last two estimates) and each check's bad case.

The kit update ECO took 62 flavour swaps (setup read 9 endpoints under 0 ps and -14.1 ps with the
raised capacitance, +19.3 ps after the swaps; the slew step found no pin over 288 ps). Its checks
passed: no banned instance (44,024 instances of 89 cells), the shift through every chain,
insertion 259.3, 206.8 and 180.3 ps and skew 57.3, 51.4 and 49.5 ps, SLVT 4.9% (2,166), and the
review paths (+28.1, +38.7 and +517.2 ps). Its sign-off: setup +20.2 ps at SS, +141.4 ps at TT,
+208.7 ps at FF; hold +25.1, +17.0 and +9.1 ps; 62 cells resized, none moved, added or removed.

Static IR drop
--------------

The sign-off's own power and IR checks, at TT in each sign-off and at SS and FF by ``make check-ir``
(03:26 to 03:33, each configuration into its own folder; the bad case fed at one point of each rail
failed on IR, at 29.8% on VDD and 20.5% on VSS):

.. list-table::
   :header-rows: 1

   * - database
     - SS (0.63 V), VDD / VSS
     - TT (0.70 V), VDD / VSS
     - FF (0.77 V), VDD / VSS
   * - scc
     - 0.73% / 1.11% (4.6 / 7.0 mV), 84.73 mW
     - 0.59% / 0.90% (4.1 / 6.3 mV), 85.09 mW
     - 0.51% / 0.75% (4.0 / 5.8 mV), 88.73 mW
   * - scc_eco
     - 0.73% / 1.12% (4.6 / 7.0 mV), 84.84 mW
     - 0.59% / 0.90% (4.1 / 6.3 mV), 85.22 mW
     - 0.51% / 0.76% (4.0 / 5.8 mV), 88.89 mW

The figures are route-48-l's within 0.01 points: the split's buffers draw little. The worst VSS
point is state macro 0 at every corner, and the worst VDD point at FF the clock buffer of tag
macro 4.
