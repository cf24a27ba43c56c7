Runs eco-48-i-a and eco-48-i-b: kit update ECO on run route-48-i
================================================================

The kit update raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7 and bans every
xp33 cell and XOR2xp5 and XNOR2xp5. It was applied with ``flow/lib/kit_update.py`` to a run-time
copy of the platform, and the ECO ran on the signed-off database of run route-48-i
(``make eco``, then ``make eco-signoff``), at four threads with sign-off at six.

The signed-off database holds no banned cell, since the flow's dont-use list has excluded every xp
cell from the start (``scripts/check_banned.py``: 43,093 instances of 74 cells, none banned). On
its wires extracted with the raised rules (OpenROAD) setup at SS fell from +23.1 to -14.0 ps, on
one path, from ``tracker.b_in_id[0]`` through a chain of placement buffers to
``tracker.write_error_line[25]``. Hold at FF moved from +8.1 to +8.8 ps.

First run (eco-48-i-a)
----------------------

The repair stage, run again on that database under the updated kit, swapped 17 cells to the
faster flavour in one round:

.. code-block:: text

   routed, extracted
   SS setup: wns -14.0 ps, tns -29.4 ps
   FF hold: wns 8.8 ps, tns 0.0 ps
   [INFO FLW-0224] round 0: 7 endpoints under the margin, 17 cells to the faster flavour
   after the swaps
   SS setup: wns 3.4 ps, tns 0.0 ps

Sign-off of that database (``signoff/scc_eco.toml``) passed 28 checks, among them slack (setup
+3.4 ps at SS, hold +8.8 ps at FF), frozen (no port, cell, placement, pin or outline change:
cells_moved 0, cells_resized 17, nets_rerouted 0), DRC, LVS, IR drop (1.28% VDD, 1.93% VSS at
85.10 mW) and the RTL comparison. It failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 360 s
           fail slew/func/SS: 5 pins over; worst place5663/A 0.3382 ns (at most 0.32), place5662/A 0.3382 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scc_eco: run once with --record, and commit it

The five pins are the loads of one net whose driver, at the low-leakage flavour, no longer meets the
slew limit with the raised capacitance. ``flow/lib/eco_slew.tcl`` now follows the repair stage in
the ECO: it swaps the driver of every net with a pin over its slew limit to the faster flavour, one
swap here, and adds it to the list that ``eco_apply.tcl`` makes on the database. ``make eco-signoff``
records its figures in runs/signoff.csv under the name scc_eco.

The project's checks on the first run's database passed: no banned instance, the scan shift through
all 12 chains, insertion delay 246.1, 193.6 and 170.3 ps and skew 54.1, 45.9 and 45.8 ps at SS, TT and
FF (macro clock pins included), SLVT 4.7%, and the review paths.

Second run (eco-48-i-b)
-----------------------

``make eco`` and ``make eco-signoff`` of commit da8fcdf, with the slew step, a clock tree entry in
the ``[frozen]`` table and goals of no moved and no removed cell. The slew step swapped one driver:

.. code-block:: text

   [INFO FLW-0240] round 0: 5 pins over their slew limit, 1 drivers to the faster flavour
   [INFO FLW-0240] round 1: 0 pins over their slew limit, 0 drivers to the faster flavour
   [INFO FLW-0242] 1 slew swaps added, 18 swaps listed in build/scc_eco/eco_swaps.txt

Sign-off ended in SIGNOFF PASS:

.. code-block:: text

   signoff 1.6d: scc_eco (block, asap7)
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  frozen       7 of 7 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  gatesim      24 of 24 items passed, 2078 s
   PASS  rtl          7 of 7 items passed, 2374 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS scc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, structure, design, equiv, placement, parasitics, corners, grid,
crossings, exceptions, constrained, sdc, power, coverage, routing, macros, bench, mutants) passed
too. Figures of its report:

.. list-table::
   :header-rows: 1

   * - figure
     - route-48-i (signed off)
     - eco-48-i-b (raised capacitance)
   * - setup slack SS / TT / FF
     - +23.1 / +148.5 / +216.7 ps
     - +3.4 / +142.5 / +212.3 ps
   * - hold slack SS / TT / FF
     - +28.8 / +19.2 / +8.1 ps
     - +29.1 / +19.1 / +8.8 ps
   * - worst slew at SS, limit 320 ps
     - 
     - 308.9 ps
   * - clock skew, mean arrival at SS
     - 53.3 ps, 215.9 ps
     - 54.1 ps, 218.5 ps
   * - clock slew at TT
     - 27.2 ps
     - 28.4 ps
   * - IR drop VDD / VSS
     - 1.27% / 1.90% at 84.98 mW
     - 1.28% / 1.93% at 85.10 mW
   * - SLVT cells
     - 1,989 (4.6%)
     - 2,007 (4.7%)
   * - frozen
     - 
     - 0 cells moved, added or removed, 18 resized, 0 nets rerouted

The project's checks on the same database passed: ``check_banned.py`` (43,093 instances of 81 cells,
none banned, and its bad case of two banned instances fails as it should), the scan shift through
all 12 chains, insertion delay 246.1, 193.6 and 170.3 ps and skew 54.1, 45.9 and 45.8 ps at SS, TT
and FF with the macro clock pins, SLVT 4.7%, and the review paths (DR-6 +20.5 ps, DR-10 +3.4 ps,
DR-11 +513.3 ps at SS). ``make eco-views`` then wrote the hand-off views in 1 min 21 s; the pin
order file is identical to that of the signed-off database. The layout picture in
runs/scc_eco_layout.png is this run's.

Setup at SS stays under the repair stage's 5 ps margin: its second round found no path under the
margin while the summary read +3.4 ps, so the swaps stopped there. The slew step has no margin of
its own, and the worst slew at SS is 308.9 ps against 320 ps.
