Run wb-limit-a: the writeback limit as a functional ECO on the kit update's database
=====================================================================================

``make wb-limit THREADS=14`` at commit d44da00, on 2026-12-22, from the kit update's database of
this session's rebuild of release 1.1 (``make eco THREADS=14``, whose ``scc_eco`` sign-off passed
again with ``record`` 18 of 18 items: setup +20.2 ps at SS, hold +9.1 ps at FF). The sign-off of the
result, ``signoff run signoff/scc_wb_limit.toml --record``, ran into a folder of its own, and its
row was not kept in ``runs/signoff.csv``. **SIGNOFF FAIL**: setup at SS, slew, and the reference
netlist, which the sign-off could not read.

Patch
-----

``flow/lib/eco_patch.py`` compared release 1.1's netlist with the patched copy's, both from the
frozen synthesis settings:

.. code-block:: text

   endpoints proved unchanged: 8382 of 8433 with equal random words
   miter endpoint: 8433 outputs, 8382 proved equal, SAT found 51 different, 0 undecided
   miter net match: 324 outputs, 286 proved equal, SAT found 38 different, 0 undecided
   miter net match: 23 outputs, 11 proved equal, SAT found 12 different, 0 undecided
   miter net match: 7 outputs, 7 proved equal, SAT found 0 different, 0 undecided
   net matches proved: 304, rejected: 50, rounds: 4
   registers: 7162 matched, 38 added, 0 removed
   endpoints changed: 253
   cells copied: 653, inverters: 78

The 51 endpoints that SAT found changed behind equal random words are the ones that the earlier,
random-only comparison missed: state macro write data, ``bank_lk_hit``, ``bank_lk_retry``,
``bank_lk_way`` and six bits of ``lookup.history_data``. ``make wb-reference-check`` then proved the
reference netlist equal to the copy's netlist at all 8,635 endpoints, and rejected release 1.1's
netlist on 215 endpoints that SAT shows different and 38 registers that it lacks.

.. list-table::
   :header-rows: 1

   * - patch
     - count
   * - registers added (26 ``clk``, 12 ``pclk``), scan flops on chains of their own clock
     - 38
   * - gates copied, and inverters on reused nets
     - 653 and 78
   * - gates swept (no load left)
     - 399
   * - hold buffers: the resizer's, and the stage's own rounds on single pins
     - 17 and 45
   * - sign-off's count: cells added, removed, moved, resized
     - 870, 399, 0, 143
   * - nets whose connections changed; nets rerouted by the sign-off's count
     - 1,321; 24,688
   * - longest ``clk`` chain; ``pclk`` chain
     - 645 to 647 flops; 72 to 84

Placement and the first routing
--------------------------------

Every cell of the start database was locked. At placement, with the start database's extracted
parasitics on untouched nets:

.. code-block:: text

   patched, placed
   SS setup: wns 19.3 ps, tns 0.0 ps
   SS hold: wns -30.2 ps, tns -191.1 ps
   FF hold: wns -24.6 ps, tns -459.0 ps
   hold round 0: 34 endpoints under the margin
   hold round 1: 8 endpoints under the margin
   hold round 2: 3 endpoints under the margin
   hold round 3: 0 endpoints under the margin
   patched, placed, after repair
   SS setup: wns 19.3 ps, tns 0.0 ps
   SS hold: wns 15.5 ps, tns 0.0 ps
   FF hold: wns 5.3 ps, tns 0.0 ps

The first detailed route rerouted only the 1,321 nets whose connections changed. It stopped after
15 min 38 s:

.. code-block:: text

   [ERROR DRT-1231] Pin tracker.order\[16\]\[5\]$_DFFE_PP_/SE does not have access point

The pin's net was not touched; its cell lies 2.2 um from a new cell. The router gave access points
only to the 2,038 pins of the nets it had to route, and then ripped up a neighbour. The stage now
destroys every wire and routes again from the kept global route (43,969 nets).

Detailed routing
----------------

Fourteen threads, 1 h 23 min 49 s, from 13,716 violations after the first pass through 3,436,
2,724, 574, 309, 288, 106, 50, 7 and 5 to 0. The repair stage then read the extracted database:

.. code-block:: text

   routed, extracted
   SS setup: wns -168.1 ps, tns -7295.4 ps
   FF hold: wns 2.2 ps, tns 0.0 ps
   [INFO FLW-0224] round 0: 137 endpoints under 0 ps, 349 cells to the faster flavour
   [INFO FLW-0224] round 1: 31 endpoints under 5 ps, 32 cells to the faster flavour
   [INFO FLW-0224] round 2: 10 endpoints under 5 ps, 5 cells to the faster flavour
   [INFO FLW-0224] round 3: 6 endpoints under 5 ps, 3 cells to the faster flavour
   [WARNING FLW-0232] lookup.state_bank[0].state_ram.macro/wdata_in[61]: slack -21.4 ps under the
   5 ps margin, with no cell left to swap

Changed paths (``scripts/wb_paths.tcl``, worst path into the 253 changed endpoints, and from the U
stage's registers into them, WL-1):

.. list-table::
   :header-rows: 1

   * - paths
     - routed, before repair
     - final
   * - changed endpoints, setup SS
     - -168.1 ps
     - -21.2 ps (``lookup.history_valid`` to state macro 0's ``wdata_in[61]``)
   * - U stage into them, setup SS
     - -168.1 ps
     - +14.5 ps (``lookup.u_same_set_previous`` to the same pin)
   * - changed endpoints, hold FF
     - +11.4 ps
     - +11.4 ps (``apb_pwdata[12]`` to ``regs.limit_wdata_q[4]``)

Rerouting every wire cost setup across the block: 137 endpoints were under 0 ps before the swaps,
against none at placement. The swaps recovered all but three, whose paths end in three hold
buffers in series that the stage's own rounds put before ``wdata_in[61]``, one a round (about 75 ps
at SS together).

Sign-off
--------

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.021193 ns, lookup.history_valid$_SDFF_PP0_/QN to
                      lookup.state_bank[0].state_ram.macro/wdata_in[61]; 3 of 15405 endpoints miss
   FAIL  electrical   slew/func/SS: 82 pins over; worst wb_limit_cell_436/A 0.7846 ns (at most 0.32)
                      capacitance/func/SS: 1 pins over; worst clearing$_SDFF_PP1_/QN 64.08 fF
   ERROR equiv, size, gatesim: the reference netlist's escaped wire declarations lacked the space
                      before the semicolon, which Yosys requires
   PASS  frozen       0 changes; except allows 399 placement and 38 clock tree changes
   PASS  goals        cells_moved 0, cells_added 870 (at most 1000), cells_removed 399 (at most 400),
                      release_limit16_cycles 15934 (at most 16377), the three locked goals
   PASS  lvs, drc, routing, crossings, clocks, ir, rtl, bench, coverage, mutants and 14 more
   SIGNOFF FAIL scc_wb_limit (not signed off): 24 passed; failed: gatesim, size, equiv, slack,
   electrical

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func)
     - hold (func, shift)
     - IR drop VDD / VSS
   * - SS
     - -21.2 ps
     - +26.0 ps
     - 0.73% / 1.12% (84.79 mW)
   * - TT
     - +142.2 ps
     - +17.7 ps
     - 0.59% / 0.90% (85.12 mW)
   * - FF
     - +209.6 ps
     - +2.3 ps (``lookup.install_tag[24]`` to ``lookup.refused_line[13]``'s scan input)
     - 0.51% / 0.76% (88.76 mW)

Clock insertion 260.9 ps at SS and skew 57.4 ps (the stage's report), clock slew 46.9 ps at TT,
port registers within 38.3 ps of the mean. IR at SS and FF is from ``signoff/scc_wb_limit_ir_ss.toml``
and ``scc_wb_limit_ir_ff.toml`` (power and ir only).

An equivalence run against the copy's own netlist (a configuration outside the repository, with
``files.synth`` set to ``build/scc_wb_limit/1_synth.v``) found no difference, but left 5 registers
(``wb_data.staging[*].data[191]`` and ``[40]``) and 8 tag macro inputs (``wd_in[33]``) undecided,
which fails the check. That is why the level compares with the reference netlist.

Fixes after this run
--------------------

- The reference writer keeps the space before the semicolon of an escaped name. With the corrected
  reference, ``signoff run signoff/scc_wb_limit.toml --only size,equiv,gatesim`` on this run's
  database passed all three: equiv 6 of 6 items in 29 s, gatesim 24 of 24.
- The stage repairs slew and capacitance (``repair_design``, the global route stage's margins)
  before timing repair: 14 slew and 1 capacitance violations at placement, 25 buffers.
- A hold buffer goes only where setup has 40 ps of room at the pin. The first try of this crashed
  the stage (signal 11 in ``sta::Path::vertex``), because the setup search freed the hold search's
  path ends; the pins are now collected first.

The fixed stage was run through placement in a scratch folder, from the same start database: hold
rounds of 60, 24, 13 and 0 endpoints under the margin, 97 buffers on single pins, and none held
back for want of setup room, since at placement every such pin had 40 ps of setup; after repair
+19.3 ps setup at SS, +15.5 ps hold at SS and +5.0 ps at FF. So the room rule alone would not have
kept the three buffers off ``wdata_in[61]``: that path lost about 40 ps between the placement
estimate and the routed extraction, mostly to the rerouting of every wire. The ECO has not been
routed again.

The project's own checks on the level (``make wb-limit-checks``: scan shift, clock, SLVT share,
banned cells, review paths) and its views were not run: they were started with ``THREADS=4`` on
make's command line, which changed every stage's stamp, and make began to rebuild ``scc`` from its
floorplan; the runs were stopped. ``build/scc`` now holds stages from that partial rebuild ahead of
the final database, so the next ``make`` with fourteen threads rebuilds it from the floorplan.

Correction, from a later reading of this run's databases
--------------------------------------------------------

The loss between placement and routing was not the rerouting of every wire, as said above. The
stage read the start database's SPEF after the placement estimates, and ``read_spef`` drops every
parasitic loaded before it: new nets were timed with pin capacitance only, and rewired nets with
their old wires and without their new loads. At placement, the net ``wb_limit_net_455``, which
feeds ``wdata_in[61]``, read 1.0 fF; estimated alone it reads 9.4 fF, and routed 10.7 fF. The
changed path into ``wdata_in[61]`` read +63.6 ps at placement in the fixed stage's trial and
-168.1 ps routed. Of the 137 endpoints under 0 ps before the swaps, 112 are changed endpoints. The
other 25 (24 bits of ``alloc_line`` and ``fence_req_ready``) were not all read; the path into
``alloc_line[21]`` runs through rewired nets (``_37350_``, whose loads went from 2 to 4, and
``_49180_``, 7 to 8) and launches from a clock leaf that took 11 new registers. Run wb-limit-b
(runs/wb_limit_b.rst) times the change with one merged SPEF a corner.
