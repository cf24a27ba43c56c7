Run route-48-l: the release 1.1 candidate
=========================================

Run route-48-k's layout built again from the clock tree, with the repair at global route working
to 25% under the slew and capacitance limits (commit 35ea610, ``make gds THREADS=14``). Synthesis,
floorplan, grid and placement are route-48-k's, and the clock tree stage gave the same report.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-48-l
     - route-48-k
   * - global route
     - no overflow; before repair as route-48-k; after repair setup +0.1 ps (TNS 0), hold +21.4 ps
       (SS) and +14.3 ps (FF), skew 55.4 ps (SS)
     - after repair setup -1.7 ps (TNS -1.7), +21.4 and +14.3 ps, 55.4 ps
   * - detailed route
     - 16,165, 2,811, 1,994, 67, 2, 2 and 0 markers after its seven passes, clean after 1 h 4 min
       18 s (passes of 12 min 55 s, 19 min 53 s, 17 min 3 s and 10 min 53 s first); 342,637 um of
       wire, 499,119 vias
     - 16,384, 2,822, 2,112, 55, 5, 5 and 0; 1 h 13 min 37 s; 342,664 um, 498,833 vias
   * - repair stage (extracted)
     - setup -4.4 ps at SS before the swaps, +8.7 ps after 20 swaps in two rounds; the slew step
       found 28 pins over 288 ps and could swap one driver; hold +21.2 ps (SS) and +8.2 ps (FF)
     - -20.2 ps, +14.4 ps after 66 swaps, +26.3 ps after the slew step's 2
   * - final (extracted)
     - setup +8.7 ps at SS, hold +21.2 ps (SS) and +8.2 ps (FF); insertion 255.9 ps and skew
       56.0 ps at SS; port registers within 38.0 ps of the mean at SS
     - +26.3 ps, +20.4 and +9.1 ps; 255.4 and 55.7 ps; 38.2 ps

Sign-off
--------

``make record THREADS=14 SIGNOFF_JOBS=10`` ran the sign-off of both databases; its record of the
figures in ``runs/signoff.csv`` was not kept, since the layout is not signed off. The sign-off of
scc read:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 104 s
           fail slew/func/SS: 13 pins over; worst tracker.entries[43].gate.gate_clone1/SE 0.3319 ns (at most 0.32), ...
           fail slew/func/FF: 19 pins over; worst tracker.entries[43].gate.gate_clone1/SE 0.3531 ns (at most 0.32), ...
   PASS  drc          3 of 3 items passed, 569 s
   PASS  ir           2 of 2 items passed, 619 s

Every other check passed. IR drop at TT read 0.59% (4.14 mV) on VDD and 0.90% (6.33 mV) on VSS at
85.07 mW, the same as route-48-k. Setup +8.7 ps at SS, +146.9 ps at TT and +213.7 ps at FF; hold
+21.2, +16.6 and +8.7 ps (FF an estimate); shift setup +459.6 ps at SS; skew 56.0 ps, port skew
38.0 ps; clock slew 30.0 ps at TT; 40,556 DRC markers, all of stock classes.

The repair at 25% under the limit lowered the scan enable's worst slew from 361.1 to 331.9 ps at SS
and from 383.8 to 353.1 ps at FF, not under the limit. At global route after the repair its worst
SE pin read 259.4 ps at SS, on a net of 57 loads and 55.1 fF behind ``wire8272``, a BUFx24: the
repair resized and buffered along the wire but does not split a net's loads, and the routed net read
28% more. Setup at SS fell to +8.7 ps, since the repair stage's margin round now ended at one path
over 5 ps, against +26.3 ps in route-48-k.

The flow now splits, at global route, every net of the scan enable's tree that has more than
16 loads into groups by position, each behind a buffer at its centre. On this run's clock
tree database the split, with the rest of the global-route stage, read:

.. list-table::
   :header-rows: 1

   * - largest group
     - buffers added
     - at global route after repair: setup SS, hold SS / FF (ps)
     - SE pins over 200 ps (estimate), worst estimated slew
   * - none (route-48-l)
     - 0
     - +0.1, +21.4 / +14.3
     - the tracker's clock gates at 259.4 ps (SS)
   * - 32
     - 260
     - -11.0, +21.5 / +14.5
     - 148, up to 240.5 ps at ``lookup.u_age_at_counter[6]``
   * - 16 (taken)
     - 652
     - -5.3, +26.7 / +13.5
     - none; 238.7 ps on a functional net

Each was run by the stage's script alone on a copy of this run's ``4_cts.odb``, in a folder of its
own at four threads. With groups of at most 32, scan flops' SE pins still read up to 240 ps, as much
as the tracker's gates read at global route in route-48-k, so groups of 16 were taken. The flow's
own global-route stage at 6a5fe94 (``make build/scc/5_1_grt.odb THREADS=14``, from this run's clock
tree) then read the same: 652 buffers, no overflow, setup -5.3 ps at SS after repair, hold +26.7 ps
(SS) and +13.5 ps (FF). The layout with the split has not been routed yet.


Project checks and the ECO
--------------------------

Every project check passed on this layout: the committed power sources against the floorplan, the
floorplan and scan check, the shift through all 12 chains, the four-state reset check with its two
bad cases, the power-up run from 40 random starts with its bad case, insertion delay 255.9, 204.1
and 177.9 ps and skew 56.0, 50.3 and 48.8 ps at SS, TT and FF (macro clock pins included), SLVT
4.8% (2,094 of 43,368 cells), the review paths (DR-6 +37.3 ps, DR-10 +45.7 ps, DR-11 +522.1 ps at
SS, the last two estimates) and each check's bad case.

The kit update ECO took 72 flavour swaps (71 for setup, which read 8 endpoints under 0 ps with the
raised capacitance, and 1 for slew). Its checks passed: no banned instance, the shift through every
chain, insertion 259.8, 207.1 and 180.4 ps and skew 57.1, 51.4 and 49.8 ps, SLVT 5.0%, and the review
paths. ``make eco-views`` wrote the views. The ECO database's sign-off (``signoff run
signoff/scc_eco.toml``, run by hand after ``make record`` stopped at the first sign-off's failure)
passed every check but two. Electrical failed on the same scan enable pins, 347.5 ps at SS and
368.4 ps at FF with the raised capacitance, and record failed, since ``runs/signoff.csv`` holds release
1.0's figures. Frozen passed (72 cells resized, none moved, added or removed, no net rerouted), and
so did IR (0.59% and 0.90% at TT on 85.20 mW), drc and the rest; setup +19.8 ps at SS, hold +21.2,
+16.7 and +9.5 ps at SS, TT and FF.

Static IR drop
--------------

The sign-off's own power and IR checks, at TT in each sign-off and at SS and FF by ``make check-ir``
(each configuration into its own folder; the bad case fed at one point of each rail failed on IR, at
29.8% on VDD and 20.5% on VSS):

.. list-table::
   :header-rows: 1

   * - database
     - SS (0.63 V), VDD / VSS
     - TT (0.70 V), VDD / VSS
     - FF (0.77 V), VDD / VSS
   * - scc
     - 0.73% / 1.11% (4.6 / 7.0 mV), 84.67 mW
     - 0.59% / 0.90% (4.1 / 6.3 mV), 85.07 mW
     - 0.51% / 0.75% (4.0 / 5.8 mV), 88.71 mW
   * - scc_eco
     - 0.73% / 1.11% (4.6 / 7.0 mV), 84.78 mW
     - 0.59% / 0.90% (4.1 / 6.3 mV), 85.20 mW
     - 0.51% / 0.76% (4.0 / 5.8 mV), 88.87 mW
   * - release 1.0, scc
     - 1.46% / 1.97%
     - 1.27% / 1.90%
     - not measured
   * - release 1.0, scc_eco
     - 1.47% / 2.0035%
     - 1.28% / 1.93%
     - 1.29% / 2.0187%

Every figure is under the 1.8% aim. The worst VSS point is state macro 0 at every corner, and the
worst VDD point at FF the clock buffer of tag macro 4. The trial analysis of the same placement read
1.54% on VSS at SS on the sign-off's basis, so it overstates the sign-off's drop, as its activity of
0.1 at every input draws more cell current than the workload.
