Run route-48-k: the layout with the grid of release 1.1
=======================================================

The frozen RTL built anew with the grid of release 1.1 (*Kaitaia-SCC Specification*, section Power
grid): M5 pairs every 2.7 um, M7 pairs over every other M5 pair in place of the stacks from M5 to M8,
M8 straps every 2.7 um, and a grid halo of 1 um. Bump lattice, outline, pins, pin order and macro
placement are release 1.0's; ``1_synth.v`` is release-1.0's netlist, bit-identical (sha256
84b25cb6...). Every stage ran at fourteen threads (``make gds THREADS=14``) from commit 6cd8733's
flow, with the repair stage's slew step of dcfd237.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route-48-k
     - route-48-i (release 1.0)
   * - placement (ideal clocks, estimated wires)
     - 37,029 cells, 52.91%; setup +76.9 ps at SS; hold -10.6 ps at FF before the tree
     - 37,020 cells, 52.91%; +12.7 ps; -10.7 ps
   * - clock tree
     - 80 gates cloned (319 clones); skew 64.0 ps (SS) and 56.3 ps (FF), latest sink 278.8 ps at SS;
       after repair setup +1.8 ps, hold +17.5 ps (SS) and +4.6 ps (FF); port registers within
       44.8 ps of the mean at SS
     - 81 gates cloned (316 clones); 56.1 and 49.4 ps, 260.8 ps; +1.5, +15.1 and +4.6 ps; 28.5 ps
   * - global route
     - no overflow; usage M5 18.8%, M6 16.2%, M7 2.1%; before repair setup -41.3 ps (TNS -1,104.9),
       hold -6.5 ps at FF; after repair setup -1.7 ps (TNS -1.7), hold +21.4 ps (SS) and +14.3 ps
       (FF), skew 55.4 ps (SS) and 48.2 ps (FF)
     - no overflow; -90.6 ps and -0.6 ps; after repair -5.7 ps (TNS -39.9), +20.2 and +14.7 ps,
       55.4 and 46.8 ps
   * - detailed route
     - 16,384, 2,822, 2,112, 55, 5, 5 and 0 markers after its seven passes, clean after 1 h 13 min
       37 s (passes of 13 min 59 s, 21 min 7 s and 17 min 19 s first); wire length 342,664 um,
       498,833 vias
     - 18,221, 2,670, 1,730, 61, 5, 5 and 0 markers, clean after 3 h 16 min (35 min 49 s, 55 min
       38 s and 44 min 19 s first); 342,297 um
   * - repair stage (extracted)
     - setup -20.2 ps at SS before the swaps, +14.4 ps after 66 swaps in two rounds and +26.3 ps
       after the slew step's 2; hold +20.4 ps (SS) and +9.1 ps (FF); insertion 255.4 ps and skew
       55.7 ps at SS; 69 pins over the slew step's 288 ps, none of whose drivers could be swapped
     - -19.9 ps, +10.0 ps after 57 swaps; +20.7 and +8.1 ps; 242.8 and 53.3 ps

Detailed routing took a third of release 1.0's time at the same thread count, with the same
number of passes. The first pass left 16,384 markers, against 18,221, and none of its passes
approached release 1.0's excess of spacing, end-of-line and short markers on M6 and M7 around the
single-cut stacks (18 metal-spacing and 4 end-of-line markers on M6 after the first pass). Global
placement and the clock tree ran in their usual time, so the layout took 1 h 19 min from the tree
to GDS (``make gds``).

Sign-off
--------

``signoff run signoff/scc.toml --record`` (ten jobs) on this layout read:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 118 s
           fail slew/func/SS: 24 pins over; worst tracker.entries[43].gate.gate_clone1/SE 0.3611 ns (at most 0.32), ...
           fail slew/func/FF: 31 pins over; worst tracker.entries[43].gate.gate_clone1/SE 0.3838 ns (at most 0.32), ...
   PASS  drc          3 of 3 items passed, 498 s
   PASS  ir           2 of 2 items passed, 548 s
   SIGNOFF FAIL scc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but one passed. Static IR drop at TT, on the workload's 85.07 mW, read 0.59% (4.14 mV)
on VDD and 0.90% (6.33 mV) on VSS, both at state macro 0, against 1.27% and 1.90% for release 1.0.
The drc check found no marker outside the stock classes (40,481 stock markers), so the grid's
arrays are legal in the sampled windows. Setup read +26.3 ps at SS, hold +20.4 ps (SS), +15.8 ps
(TT) and +9.4 ps (FF), skew 55.7 ps and port skew 38.2 ps (bound 55.6 ps).

The failing nets are branches of the scan enable that reach the tracker's clock gates and their
clones, 57 loads each. The worst, ``net8185``, is driven by ``wire8217``, a BUFx24 of the faster
flavour, so the repair stage had no swap left. At global route the same pins read 293 ps at SS and
309 ps at FF, and once routed and extracted 361 and 384 ps, 24% more, while the repair at global
route had worked to 10% under the limit. Release 1.0's worst slew (319.2 ps at SS) could not be
traced to its net, since its databases are gone. The flow now repairs every net at global route to 25% under its slew and capacitance limits
(``route_slew_margin``), and the layout was built again from the clock tree as run route-48-l. The
record was not kept: ``runs/signoff.csv`` was restored, and the sign-off of this layout's ECO was
stopped.

Trial IR analysis of the placement
----------------------------------

``scripts/ir_trial.tcl`` on this run's ``3_place.odb`` (the same script as ``make ir-trial``, run one
thread at a time beside detailed routing), estimates:

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off basis (macros 74.4 mW), VDD / VSS
     - requirements basis (macros 44 mW), VDD / VSS
   * - SS (0.63 V)
     - 1.03% / 1.54% (6.5 / 9.7 mV)
     - 0.83% / 1.07% (5.2 / 6.8 mV)
   * - TT (0.70 V)
     - 0.86% / 1.25% (6.1 / 8.8 mV)
     - 0.78% / 0.87% (5.5 / 6.1 mV)
   * - FF (0.77 V)
     - 0.84% / 1.05% (6.5 / 8.1 mV)
     - 0.82% / 0.75% (6.3 / 5.8 mV)

On the sign-off basis the worst VSS point is state macro 0 at every corner; on the requirements'
basis, and for VDD at TT and FF, it is ``place4914``, the write-data buffer of DR-30.
