Run wb-limit-c: the writeback limit ECO with a hold margin on the new paths
===========================================================================

``make wb-limit THREADS=14`` at commit de2b8c9, on 2026-12-23, from the same start database as runs
wb-limit-a and wb-limit-b (``build/scc_eco/6_final.odb`` of this machine's rebuild of release 1.1).
The patch and the reference netlist are byte-identical to those runs'. The make command named the
start database, both synthesized netlists and the kit update's netlist with ``-o``, since
``build/scc`` on this machine holds stages of a partial rebuild at four threads whose stamps would
otherwise have rebuilt ``scc``; no stage of ``scc`` or ``scc_eco`` was run.

The one change against run wb-limit-b (runs/wb_limit_b.rst) is the hold margin of the new paths:
15 ps in place of 5, with the stage's own hold buffers kept to endpoints on changed nets.

Patch
-----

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
   * - repair at placement: slew and capacitance buffers, setup buffers, resized cells (13 up,
       24 to the faster flavour), hold buffers, the stage's own hold buffers on single pins
     - 11, 2, 37, 61, 1
   * - start cells resized by the repair and set back
     - 2
   * - nets whose connections changed; nets routed again
     - 1,281; 43,973
   * - longest ``clk`` chain
     - 645 to 647 flops

Placement
---------

.. code-block:: text

   spef_merge: eco_parasitics_SS.spef: 43983 nets extracted, 429 changed and 775 new nets
   estimated, 399 removed nets left out
   held for the resizer: 44011 nets and 46847 start cells
   patched, placed
   SS setup: wns -52.4 ps, tns -647.0 ps
   FF hold: wns -26.3 ps, tns -190.4 ps
   hold round 0: 1 endpoints on changed nets under the margin
   hold round 1: 0 endpoints on changed nets under the margin
   patched, placed, after repair
   SS setup: wns 14.5 ps, tns 0.0 ps
   SS hold: wns 25.1 ps, tns 0.0 ps
   FF hold: wns 8.4 ps, tns 0.0 ps

FF hold after repair is an untouched endpoint's (the start database's own worst at FF is about 9 ps),
since untouched nets are held.

Routing and repair
------------------

Every wire was routed again from the kept global route, at fourteen threads in 1 h 26 min 48 s,
from 17,550 violations after the first pass through 3,771, 2,776, 580, 279, 209, 141, 97, 53, 48,
13, 7, 3, 3, 1 and 1 to 0. The repair stage:

.. code-block:: text

   routed, extracted
   SS setup: wns -53.7 ps, tns -1696.4 ps
   FF hold: wns 7.6 ps, tns 0.0 ps
   [INFO FLW-0224] round 0: 70 endpoints under 0 ps, 171 cells to the faster flavour
   [INFO FLW-0224] round 1: 0 endpoints under 5 ps, 0 cells to the faster flavour
   after the swaps
   SS setup: wns 16.4 ps, tns 0.0 ps
   FF hold: wns 7.6 ps, tns 0.0 ps

The final stage read the same figures: setup +16.4 ps at SS and +207.5 ps at FF, hold +23.4 ps at SS
and +7.6 ps at FF, clock insertion 259.9 ps and skew 56.5 ps at SS.

Changed paths (``scripts/wb_paths.tcl``, the worst path into the 253 changed endpoints, and from
the U stage's registers into them, WL-1):

.. list-table::
   :header-rows: 1

   * - paths
     - routed, before repair
     - final
   * - changed endpoints, setup SS
     - -53.7 ps
     - +18.0 ps (``lookup.history_valid`` to state macro 1's ``wdata_in[12]``)
   * - U stage into them, setup SS
     - -53.7 ps
     - +55.1 ps (``lookup.u_same_set_previous`` to the same pin)
   * - changed endpoints, hold FF
     - +14.7 ps
     - +14.7 ps (``apb_pwdata[10]`` to ``regs.limit_wdata_q[2]``)

Sign-off
--------

``signoff run signoff/scc_wb_limit.toml -j 8 --record`` (16 min 18 s, beside the checks below):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed (worst slew 275 ps at SS, at most 320)
   PASS  frozen       7 of 7 items passed; except allows 399 placement and 38 clock tree changes
   PASS  goals        8 of 8 items passed (cells_moved 0, cells_added 844 of at most 1000,
                      cells_removed 399 of at most 400, release_limit16_cycles 15934 of at most
                      16377, and the three locked goals at 4095, 8219 and 267)
   PASS  equiv 6 of 6, lvs, drc, routing, crossings, clocks, ir, power, bench 16 of 16, gatesim
         24 of 24, mutants, coverage, rtl and 11 more
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scc_wb_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func)
     - hold (func, shift)
     - IR drop VDD / VSS
   * - SS
     - +17.0 ps (``axi_wready`` to ``wb_data.staging[1]``'s clock gate enable, untouched)
     - +23.4 ps
     - 0.73% / 1.12% (84.77 mW)
   * - TT
     - +141.1 ps
     - +15.4 ps
     - 0.59% / 0.90% (85.11 mW)
   * - FF
     - +207.9 ps
     - +8.0 ps (``xbar_req_scope[0]`` to ``lookup.a_scope[0]``, untouched)
     - 0.51% / 0.76% (88.75 mW)

IR at SS and FF is from ``signoff/scc_wb_limit_ir_ss.toml`` and ``scc_wb_limit_ir_ff.toml`` (power
and ir only). The sign-off counts 844 cells added, 399 removed, 69 resized, 0 moved and 24,404
nets rerouted.

The project's checks, run beside the sign-off as direct commands (``make`` would have rebuilt
``scc`` from its stamps on this machine): ``scripts/check_banned.py`` (0 banned of 44,469
instances), ``scripts/check_scan.sh`` (12 chains, 645 to 647 flops on ``clk`` and 84 on ``pclk``,
shift simulation passes), ``scripts/check_clock.tcl`` (insertion 259.9, 207.1 and 180.3 ps, skew
56.5, 50.6 and 48.7 ps at SS, TT and FF), ``scripts/check_vt.tcl`` (SLVT 5.3%),
``scripts/review_paths.tcl`` (DR-6 +25.9 ps, DR-10 +55.1 ps, DR-11 +518.6 ps at SS), both
comparisons of ``make wb-reference-check`` (8,635 of 8,635 proved; release 1.1's netlist not
proved), and ``make wb-limit-views`` with the final database named by ``-o``. All passed.
Then ``signoff run signoff/scc_wb_limit.toml --release -j 12`` on the same database, with the row
committed: ``SIGNOFF PASS scc_wb_limit: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with ``record`` 19 of 19 items. This is not the release run, which builds every database
from a clean checkout.
