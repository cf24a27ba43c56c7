Run rtl-14-a: the mends of PF-6 and PF-4, laid out from synthesis
=================================================================

Two faults were left in release 1.3 (commit 235463f), at ``TRACKER_ENTRIES`` 48 and 16 alike.

Late write responses (PF-4)
---------------------------

After a drain that ended on its timeout, or after a power-on reset without a reset of the fabric,
the fabric may still answer bursts that the block no longer tracks. The block ignores them, as the
Kaitaia-SCC Interface, section Resets, requires, but release 1.3's checks accepted them only until
1,024 cycles had passed after the core reset without one. A response that came later stopped the
simulation in the tracker::

   core out of reset at edge 1489, old response taken at edge 2890
   %Error: scc_tracker.sv:504: Assertion failed in scc_tb.dut.tracker

The same flag guarded the three checks of the fence counters. A flag that stays set once set, tried
first, does not serve: every flop is random before the first core reset, so it was set at power-on
in nearly every start and would have turned the checks off for whole runs. The checks now keep the
IDs of the bursts whose address was taken and whose response was owed when a core reset began
(from the second core reset of a run on, since the first finds random flops), and accept the first
response of each such ID at any time after it. AXI4 returns the responses of one ID in order, so
that first response is the old one. The response checks and the fence counters' checks stop only
once such a response has been taken as that of an entry in use again, the listed weakness. The
checks map to no cell, but synthesis still read their registers before dropping them, and that
changed how the rest was mapped (run rtl-14-c records how this was found and mended).

The bench's ``+test=reset_core`` and ``+test=power_up`` gained a part ``held_responses``: four rounds
each, with responses held 1,400 to 5,000 cycles past a timed-out drain (1 to 40 lines, ``rst_n``
low 3 to 20 cycles) and owed over a power-on reset (answered 2,000 to 3,000 cycles after each
address, the first 1,936 to 3,358 cycles after the core left reset), followed by CNT_WRITE_ERR,
ERR_STATUS, TRACKER_USED, writebacks, a release and every counter. On release 1.3's RTL both runs
stop on the assertion above (``reset_core`` 1,432 cycles and ``power_up`` seed 9 2,590 cycles after
the core left reset); on the mended RTL both pass.

Power-on with the shortest legal resets (PF-6)
----------------------------------------------

The APB request flop and the held index and data are random at power-on, and the APB reset
synchronizer had no asynchronous clear, so the request was cleared only at the third ``pclk`` edge
with ``presetn`` low, up to 30 ns after power-on. The core leaves the power-on reset about ten
``clk`` cycles after power-on, and from then on the ``clk`` side could carry out an access from the
random request, a CTRL write among them. With ``por_n`` low 4 to 6 ``clk`` cycles and ``presetn``
2 to 3 ``pclk`` cycles, as the Integration Notes allow, release 1.3's RTL failed 24 of 2,000 random
starts::

   seed 49: error: cycle 268: CTRL after power-up reads 00000b01, expected 00000003
   seed 58: scc_regs.sv:345: Assertion failed in scc_tb.dut.regs.read_once

The synchronizer is now cleared by ``presetn``, as the power-on synchronizer is by ``por_n``, so the
APB side is in reset from power-on and its request is cleared at the first ``pclk`` edge. The end of
the APB reset is carried into ``clk`` by a two-flop ``scc_sync``, and the ``clk`` side neither
carries out nor replays an access until it has arrived. No order of the resets' release is needed,
and every other flop keeps its synchronous reset and its scan flop. A power-on order (``por_n`` held
until ``pclk`` has had three edges with ``presetn`` low) was the other choice. It would have left the
netlist as it was, but it puts a rule on the chip that the block can keep itself.

``+test=power_up`` now draws the two reset lengths from its seed within those rules and checks ID,
CTRL, STATUS, ERR_STATUS, ERR_ADDR, ERR_INFO and all nine counters once the ports open.
``make check-power-up`` runs it from 600 starts (the whole run from 40 of them, the power-up alone
from the rest). The mended RTL passes all 600; with the two changes taken out (the bad case
``tests/cases/power_up_apb_reset_plain.patch``) 7 fail::

   check_power_up: PASS 600 of 600 random starts
   check_power_up: FAIL (power_up_apb_reset_plain) 7 of 600 random starts failed; bench error at seeds 49 396; assertion at seeds 27 58 107 216 389

The bench drops ``presetn`` 2 ps after time 0, as it already did ``por_n``: an asynchronous clear
in the simulator acts on the falling edge, and a start value of 0 would leave it unseen.

The synthesized netlist changes by four flops: the two synchronizer flops of ``presetn`` become
``DFFASRHQNx1`` cells outside the scan chains, as the power-on synchronizer's are, and the two new
synchronizer flops on ``clk`` are scan flops (7,200 in all, as before).

The run
-------

``make synth`` and then ``make gds eco THREADS=14`` ran in one checkout on 2026-12-24, with
``build/`` a folder under /var/cache, from 04:53:24 to 06:54:57, on the RTL of commit a1818e2 and the flow of
release 1.3 (the floorplan check and the sign-off's crossing list changed after it, and neither is an
input of a stage). The outline, pins, macro places and grid are release 1.3's.

.. list-table::
   :header-rows: 1

   * - stage
     - end, figures (OpenROAD)
   * - synthesis
     - 04:54:27; 38,015 cell instances in the netlist (37,615 in release 1.3's)
   * - floorplan, placement
     - 05:00:19; 37,675 cells, 53.31% of the core; setup +23.9 ps at SS (ideal clocks, estimated
       wires)
   * - clock tree
     - 05:02:48; after repair setup +3.2 ps at SS, hold +10.6 ps (SS) and +4.9 ps (FF)
   * - global route
     - 05:13:20; no overflow (25.8% of the resources used, M3 the fullest at 43.5%); setup -68.1 ps
       at SS before repair and -1.7 ps after, hold +20.8 ps (SS) and +12.9 ps (FF); skew 73.1 ps at
       SS and 77.3 ps at FF (estimates)
   * - detailed route
     - 06:49:08; 16,006, 2,655, 2,140, 83, 19, 16 and then 15 violations for three passes, 0 after the
       stubborn-tiles pass, 1 h 34 min 14 s (router); 356,797 um of wire and 509,456 vias
   * - repair stage of ``scc``
     - setup -15.8 ps at SS before its swaps, +13.9 ps after 86 swaps; hold +18.1 ps (SS) and
       +8.8 ps (FF)
   * - final of ``scc``
     - 06:51:02; 59% utilization
   * - kit update ECO ``scc_eco``
     - 06:53:57; setup +4.0 ps at SS with the raised capacitance, +11.3 ps after 7 setup swaps, no
       slew swap; hold +18.5 ps (SS) and +7.0 ps (FF)

The router spent 15 minutes on three passes that left the same 15 markers on M2 and M3 before its
stubborn-tiles pass cleared them. Skew at global route is higher than in release 1.3's run (69.2 ps
at SS); the latest sink is a flop of the data path's staging count and the earliest a tracker entry.

Sign-off
--------

The two record sign-offs (``signoff run signoff/scc.toml --record`` and ``signoff/scc_eco.toml
--record``, seven jobs each, side by side, 06:53 to 07:16) failed on two items each::

   FAIL  rtl          7 of 8 items passed, 1350 s
           fail sync/presetn: the design's JSON says "sync": true, but presetn resets registers only asynchronously
   FAIL  clocks       15 of 16 items passed, 783 s
           fail port_skew/func/FF/clk: 0.060954 ns (at most 0.05555), wb_data.staging_count[0]$_SDFFE_PP0P_/CLK at 0.2055, mean 0.1446; 10 of 769 port registers over
   SIGNOFF FAIL scc (not signed off): 26 passed; failed: rtl, clocks
   (scc_eco: port_skew 0.061918 ns, staging_count[0] at 0.208, mean 0.1461; 15 of 769 over)

``design.json`` listed ``presetn`` as a synchronous reset, which it no longer is for the two
synchronizer flops; it now lists it as asynchronous, as ``por_n``.

The port skew is a fault of the clock tree. The latest port registers sit behind
``clkbuf_leaf_26_clk_regs``, one of 17 leaf buffers on the upper net ``clknet_2_1_0_clk_regs`` of
the register tree. The builder placed that net's driver at (70.3, 86.4) um and its leaves from x =
86 to 127 um and y = 89 to 120 um, so the net reaches 74 um from its driver. At SS its driver's
output arrives at 178.9 ps, the near leaves' inputs at 227.6 ps and the far ones' at 260.0 ps: 81 ps
of wire. The other three upper nets of that tree reach 77 to 98 um (release 1.3's tree had one of
128 um, whose loads happened to be balanced). The flow's own report gave the warning after the
tree (port registers 52.0 ps from the mean at FF against its 30 ps report threshold), but no stage
judges it. The repair stage swaps cell flavours only, and every cell of this branch is already of
the fast flavour, so the miss cannot be mended without a change of wires.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - scc
     - scc_eco
   * - setup SS / TT / FF (ps)
     - +15.3 / +150.5 / +220.5
     - +11.3 / +152.7 / +219.4
   * - hold SS / TT / FF (ps)
     - +18.1 / +13.7 / +8.8
     - +18.5 / +14.0 / +6.7
   * - clock skew, clock slew at TT (ps)
     - 77.0, 26.5
     - 78.1, 28.8
   * - port registers from the mean at FF (ps, bound 55.6)
     - 61.0
     - 61.9
   * - IR drop VSS at TT, power
     - 0.90%, 85.05 mW
     - 0.90%, 85.17 mW
   * - placed cells, wire, vias
     - 44,331, 356,798 um, 509,456
     - the same, 7 cells resized
   * - bench: lookup, release, acquire, release at WB_LIMIT 16 (cycles)
     - 4,095, 8,218, 267, 15,934
     - the same

Every other check passed on both levels, among them equivalence, the bench on the RTL and the
netlist with its mutants (29 of 30 and 20 of 20) and coverage, crossings (8 of 8 items, with the
end of the APB reset as a synchroniser), slack, IR, DRC and LVS. The figures were not kept in
``runs/signoff.csv``, since the layout is not signed off, and the port skew rows of both levels are
in ``signoff/pending``.

Not run
-------

The project's checks on the layout (scan shift, clock with the macro pins, SLVT share, review
paths, banned cells, ``make check-ir``) and the hand-off views were not run on this layout.
``make check-power-up`` (600 of 600 starts, both bad cases failing as they should),
``make check-fourstate`` (with its bad cases), ``make bench`` and ``make model`` ran on the RTL.
The layout picture of ``scc_eco`` is ``runs/rtl_14_a_layout.png``.

Run rtl-14-b: long tree nets buffered
-------------------------------------

The clock tree stage now runs ``repair_clock_nets -max_wire_length 60`` on the built tree, ahead of
the macro clock pins and the leaf balance. On rtl-14-a's placement (a copy of its build folder up to
placement, in a checkout of its own) it found 5 nets longer than 60 um and put 8 buffers in them.

.. list-table::
   :header-rows: 1

   * - figure (OpenROAD, estimates)
     - rtl-14-a
     - rtl-14-b
   * - port registers from the mean after the tree, SS / FF (ps)
     - 40.5 / 52.0
     - 43.3 / 41.0
   * - clock skew at global route, SS / FF (ps)
     - 73.1 / 77.3
     - 74.2 / 63.4
   * - setup at SS and hold at FF after the repair at global route (ps)
     - -1.7, +12.9
     - -0.1, +14.1
   * - global route overflow
     - 0
     - 0

Detailed routing ran from 08:16 to 09:20 (1 h 3 min 54 s, 0 violations; 357,360 um of wire and
510,050 vias). The repair stage read -42.3 ps at SS on ``scc`` and made 74 swaps (+9.9 ps); the kit
update ECO read -8.2 ps and made 18 (+8.9 ps). The two record sign-offs (seven jobs each, side by
side, 10:02 to 10:26, figures not kept in ``runs/signoff.csv``)::

   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS scc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 6 pins over; worst _52953_/A 0.3205 ns (at most 0.32), _53030_/A 0.3204 ns (at most 0.32)
   SIGNOFF FAIL scc_eco (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - scc
     - scc_eco
   * - port registers from the mean at FF (ps, bound 55.6)
     - 49.6
     - 49.8
   * - setup SS / FF, hold SS / FF (ps)
     - +9.9 / +222.0, +32.8 / +7.7
     - +8.8 / +216.7, +33.2 / +8.8
   * - clock skew (ps), IR drop VSS at TT, power
     - 72.8, 0.90%, 84.88 mW
     - 73.1, 0.90%, 85.00 mW

The port skew is mended. The six pins over the slew limit at FF are loads of one net, ``net6010``,
99 loads within 13 by 17 um behind a ``BUFx10`` of the fast flavour that the placement's repair put
there: 28 ps at the buffer's output and 320.5 ps at the far loads, the rise being the wires among
the pins. The repair stage's slew step judges every corner, and its report listed these pins at
320.5 ps, but it can only take a driver to the faster flavour, and this one already is; before the
kit update they read 316.1 ps at FF. Run rtl-14-c mends the cause at global route. The project's
checks on the layout, the views and the release run were not run. Its layout picture is
``runs/rtl_14_b_layout.png``.
