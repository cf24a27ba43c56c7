Runs eco-48-i: kit update ECO on run route-48-i
================================================

The kit update raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7 and bans every
xp33 cell and XOR2xp5 and XNOR2xp5. It was applied with ``flow/lib/kit_update.py`` to a run-time
copy of the platform, and the ECO ran on the signed-off database of run route-48-i
(``make eco``, then ``make eco-signoff``), at four threads with sign-off at six.

The signed-off database holds no banned cell, since the flow's dont-use list has excluded every xp
cell from the start (``scripts/check_banned.py``: 43,093 instances of 74 cells, none banned). On
its wires extracted with the raised rules (OpenROAD) setup at SS fell from +23.1 to -14.0 ps, on
one path, from ``tracker.b_in_id[0]`` through a chain of placement buffers to
``tracker.write_error_line[25]``. Hold at FF moved from +8.1 to +8.8 ps.

First run
---------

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
