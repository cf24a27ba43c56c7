Runs eco-48-i-a, eco-48-i-b and eco-48-i-c: kit update ECO on run route-48-i
============================================================================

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
and FF with the macro clock pins, SLVT 4.7%, and the review paths (DR-6 +20.5 ps, DR-10 +3.4 ps
and DR-11 +513.3 ps at SS, the last two estimates). Hold at FF (+8.8 ps, from ``lookup.u_tag[6]``
to a tag macro's write data) is an estimate too, since both macros have typical-only timing views
that the sign-off uses at every corner. ``make eco-views`` then wrote the hand-off views in 1 min 21 s; the pin
order file is identical to that of the signed-off database. The layout picture in
runs/scc_eco_layout.png is this run's.

Setup at SS stays under the repair stage's 5 ps margin: its second round found no path under the
margin while the summary read +3.4 ps, so the swaps stopped there. The slew step has no margin of
its own, and the worst slew at SS is 308.9 ps against 320 ps.

Third run (eco-48-i-c): the margin round
----------------------------------------

The repair stage's rounds selected paths with ``find_timing_paths -slack_max``, which takes its
bound in the timer's user unit. The Liberty files set that unit to picoseconds, and the stage passed
the 5 ps margin in seconds (5e-12), so every round selected only the paths that missed, at 0 ps.
The trigger and the summary used ``sta::worst_slack_scene``, which reads seconds, against the same
margin in picoseconds. This is why the second round found nothing while the summary read +3.4 ps.
The derates, corners and parasitics were the same for both, since they ran in one session on one
extraction.

The bound is now converted with ``sta::time_sta_ui``. The first round still selects the paths that
miss (0 ps), and later rounds those under the margin, so the main flow's repair stage makes the same
57 swaps on route-48-i, whose first round already ended at +10.0 ps. After the last round the stage
lists each endpoint still under the margin in its log and in ``reports/eco_timing.txt``, with its
slack and whether any cell on its path could still be swapped.

The ECO stages and the final stage of the fixed flow then ran on route-48-i's signed-off database,
with the updated kit, at fourteen threads (7 min), and ``signoff run signoff/scc_eco.toml`` with
``--record`` on the result (32 min 51 s at twelve jobs):

.. code-block:: text

   routed, extracted
   SS setup: wns -14.0 ps, tns -29.4 ps
   [INFO FLW-0224] round 0: 7 endpoints under 0 ps, 17 cells to the faster flavour
   [INFO FLW-0224] round 1: 1 endpoints under 5 ps, 13 cells to the faster flavour
   [INFO FLW-0224] round 2: 0 endpoints under 5 ps, 0 cells to the faster flavour
   endpoints under the setup margin after the swaps: 0
   after the swaps
   SS setup: wns 6.0 ps, tns 0.0 ps
   [INFO FLW-0240] round 0: 5 pins over their slew limit, 1 drivers to the faster flavour
   [INFO FLW-0231] 31 flavour swaps made on the routed database

   SIGNOFF PASS scc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 31 swaps hold eco-48-i-b's 18 and 13 more, on the one path that the second round found under
5 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - eco-48-i-b
     - eco-48-i-c
   * - setup slack SS / TT / FF
     - +3.4 / +142.5 / +212.3 ps
     - +6.0 / +142.5 / +212.3 ps
   * - worst setup path at SS
     - ``lookup.u_same_set_previous`` to ``alloc_line[11]``
     - ``tracker.b_in_id[1]`` to ``tracker.write_error_line[2]``
   * - hold slack SS / TT / FF
     - +29.1 / +19.1 / +8.8 ps (FF an estimate)
     - +29.1 / +19.1 / +8.8 ps (FF an estimate)
   * - worst slew at SS, limit 320 ps
     - 308.9 ps
     - 308.9 ps
   * - IR drop VDD / VSS
     - 1.28% / 1.93% at 85.10 mW
     - 1.28% / 1.93% at 85.10 mW
   * - frozen
     - 0 moved, added or removed, 18 resized, 0 nets rerouted
     - 0 moved, added or removed, 31 resized, 0 nets rerouted

The sign-off's frozen check found no port, logic, clock tree, placement, pin, pin order or outline
change, and the goals of no moved and no removed cell passed. Its figures replace eco-48-i-b's under
the name scc_eco in runs/signoff.csv.

The project's checks of ``make eco-checks`` then ran on the same database, called one by one with
the same arguments, since this build folder has no stamps. All passed: no banned instance (43,093
instances of 86 cells), the scan shift through all 12 chains, insertion delay 246.1, 193.6 and
170.3 ps and skew 54.1, 45.9 and 45.8 ps at SS, TT and FF with the macro clock pins, SLVT 4.7%
(2,020 cells), and the review paths at SS: DR-6 +20.5 ps, DR-10 +22.4 ps (+3.4 ps in eco-48-i-b)
and DR-11 +513.3 ps, the last two estimates.

``signoff run signoff/scc_eco.toml --release`` on the same database, with ``signoff/pending``
empty, ended in SIGNOFF PASS (30 checks, ``record`` among them with 18 of 18 figures within 2%).

The report of what stays under the margin was run once on a bad input: with the margin raised to
150 ps in a copy of the block settings, four rounds left 560 endpoints, each listed, such as

.. code-block:: text

   [WARNING FLW-0232] apb_prdata[9]$_SDFF_PP0_/SE: slack 89.4 ps under the 150 ps margin, with no
   cell left to swap: every cell on the path is a register, a clock gate, a macro or already of the
   faster flavour

The first try of that report printed 0.0 ps for each slack, because the path's slack is in seconds
and was converted as if it were in the user unit. Run eco-48-i-c ran before that fix, which changes
only the report's lines, and it had no endpoint left to list.
