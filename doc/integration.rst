=============================
Kaitaia-SCC Integration Notes
=============================

The block ``scc`` is placed once in every cache slice, 96 times on each die. It
is a flat hard block in ASAP7 that meets the slice crossbar on its west edge,
the data banks on its east edge, the die fabric on its north edge, and the fence
requester, the APB bus and the tester on its south edge. Its signals use M2 to
M7, and M8 and M9 carry its power mesh, so no chip signal can cross it. Ports,
results and registers are specified in *Kaitaia-SCC Interface*, and the port
timing budgets in *Kaitaia-SCC Specification*, section Port timing.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - supply
   * - ``clk``
     - 900 MHz in function mode and 100 MHz in shift mode, from the chip tree
       in phase with the neighbours on the same clock (see `Clock insertion`_)
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, also 100 MHz in shift mode
   * - ``rst_n``
     - active low, asserted at any time and held low for at least three
       ``clk`` cycles with ``clk`` running
   * - ``por_n``
     - active low, asserted at power-on and whenever the fabric is reset, and
       held low for at least four ``clk`` cycles with ``clk`` running
   * - ``presetn``
     - active low, asserted at any time and held low for at least two
       ``pclk`` cycles
   * - ``scan_en``, ``scan_mode``
     - 0 in function mode

Every reset is synchronized inside the block, and each may be released
without regard to its clock or to the other resets. The three cycles let the synchronizer see
``rst_n``. From then on the core reset is latched and runs to its end even if
``rst_n`` rises again. The ports reopen after the drain, the core reset, which
lasts until ``rst_n`` has risen, and the state clear of 128 cycles. The drain
lasts as long as the fabric needs to take every burst whose address was
presented and to answer it. It ends on its timeout only after 1,024
consecutive cycles without a handshake on the write address, write data or
write response channel. It may then leave the fabric inside a burst, and only
a reset of the fabric together with ``por_n`` brings the two back in step.

A core reset is meant to be applied to the block alone while the fabric keeps
running. The block first completes every burst whose address it has presented
and takes every response, then resets its core and clears its state. Requests
that the crossbar sent before the reset and that have no result yet are
dropped, so the crossbar is best reset with the block. The reset discards the
slice's contents, dirty data included, and a chip that needs that data releases
every scope before it resets the block.

``por_n`` resets the core at once, without a drain, and is the reset for
power-on and for any reset of the fabric, after which a drain could not
complete. It must be asserted at power-on, together with ``presetn``, and
whenever the fabric is reset, for at least four ``clk`` cycles with ``clk``
running. If ``clk`` starts after power-on, ``por_n`` stays low until it has
run for four cycles. ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
``xbar_req_ready`` and ``fence_req_ready`` are 0 from the moment ``por_n``
falls, without a clock edge, and the other control outputs are known from the
third ``clk`` edge after it. A result due at the first or second edge after
``por_n`` falls may still be given, and ``bank_wb_valid`` and
``fence_done_valid`` may still be 1 there. From the third edge no result, read
command or completion is given for anything accepted before. The ports open
about 132 cycles after ``por_n`` rises. A power-on reset in mid-traffic loses
every request, fence and burst in progress, so the crossbar and the fence
requester are best reset with it. ``rst_n`` may be asserted with ``por_n`` and
released later.

An APB reset alone does not disturb traffic or the register contents.

Requester obligations
=====================

The crossbar, the miss handling and the fence requester must keep these rules:

* Valid and payload are held until the transfer.
* Every request answered with retry is sent again. A READ or WRITE answered
  with neither hit nor retry is a miss for the miss handling. A FILL answered
  with neither hit nor retry found its line present, and the data banks must
  not write it.
* Before a release of scope *s* is sent, every WRITE of scope *s* has its
  result, no retried WRITE of scope *s* waits to be sent again, and every WRITE
  miss of scope *s* has been completed by a FILL and a replay of the WRITE
  answered with hit. A release covers only the WRITEs that meet this rule.
* At most one WRITE per line is outstanding, sent or waiting to be sent again,
  and a retried WRITE is sent again before any newer WRITE of that line.
* The data of a FILL is memory data no older than the last writeback of the
  line, whose response has arrived before the FILL is accepted. The block
  installs a FILL without checking its data, so the miss handling reads memory
  only after the miss answer (hit 0 and retry 0) and merges the misses to one
  line into one FILL.
* One fence is outstanding at a time. The next one is sent after the
  completion handshake, and an error flag on a completion means that a
  writeback of that scope was lost or only partly written.
* The result of a request accepted at edge *k* is on ``bank_lk_*`` at edge
  *k*\+4, always, one result for each accepted request and in acceptance order.
  The data-bank pipeline is built to this latency.

The reasons and the cases behind these rules are given in *Kaitaia-SCC
Interface*, section Requests that meet. Software must also not mix scopes
within one line while it relies on an acquire to refresh a remote copy of that
line, because a line is coherent only under the scope that last wrote or filled
it.

``xbar_req_ready`` comes from a flop and is decided one cycle ahead. It is 0 at
the second edge after every accepted FILL, at one edge in four while a fence
walk competes with requests, at the edge after one without a request while a
walk has work, and through a core or power-on reset and the state clear that
follows it (*Kaitaia-SCC Interface*, section Conventions).

Data banks
==========

The data banks act on each result at edge *k*\+4. With ``bank_lk_hit`` at 1
they carry out the READ or WRITE in ``bank_lk_way`` of ``bank_lk_set``, and for
a FILL they write the new line there. With ``bank_lk_hit`` at 0 they do nothing.

For a writeback the block sends one read command per sector on ``bank_wb_*``.
The banks must return that sector on ``bank_ret_*`` exactly two edges after the
command, in command order, with its SEC-DED check bytes, and must hold
``bank_ret_valid`` at 0 in every other cycle. The block cannot hold a return
back. The order between a bank write from a WRITE result and a writeback read
of the same sector is free, as stated in *Kaitaia-SCC Interface*.

The data-bank budget is the tightest of the block's ports and assumes the
neighbours are adjacent. The bank-side flops that drive the 288-bit returns
and capture the lookup results must stand next to the block's east edge.

Fabric
======

The block is an AXI4 write master with the AW, W and B channels only. The
fabric is expected to:

* accept IDs from 0 to ``TRACKER_ENTRIES`` less one, with at most one burst
  outstanding per ID in ordinary operation, and answer different IDs in any
  order; after a drain that ended on its timeout, or after a power-on reset
  without a reset of the fabric, the block gives IDs out again whose old
  bursts are still owed, so one ID can have several bursts outstanding, which
  AXI4 answers in the order of their addresses,
* accept INCR bursts of one to four 32-byte beats inside one 128-byte line,
  with ``axi_awcache`` at 4'b0011 and ``axi_awprot`` at 3'b000,
* accept beats whose strobes are all zero, including bursts in which every beat
  has zero strobes,
* take W beats in the order of their addresses, since AXI4 has no write data
  ID,
* answer every burst even while the block is in a core reset, because the block
  is not reset with the fabric and collects every response before its core is
  reset,
* be reset only with the block's ``por_n`` asserted as well, because the block
  may have bursts in progress that a reset fabric no longer knows.

The block holds ``axi_bready`` at 1 except while its core flops are in reset.
It does not send a write again after an error response, and reports the error
in its registers and on the fence completion.

A release drains at one beat per cycle when the fabric takes one W beat per
cycle and answers within about 120 cycles of each address, with all
``TRACKER_ENTRIES`` bursts outstanding. A longer round trip lowers the drain
rate in proportion.

Pin edges
=========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - crossbar requests
   * - east
     - read returns on the upper half, lookup results and read commands on the
       lower half
   * - north
     - AW and B on the western half, W on the eastern half
   * - south
     - fence, APB, scan, clocks and resets

The exact order and position of the pins is delivered as the pin order view.

Clock insertion
===============

The block's ``clk`` tree has an insertion delay of at most 350 ps from the
``clk`` pin, with at most 80 ps of skew, macro clock pins included. The
neighbours on this clock are built to the same insertion, so the chip tree
delivers ``clk`` to the block's pin in phase with the neighbours' pins. The port
budgets count from the mean clock arrival at the port registers, which relies
on that alignment. The measured insertion delay is part of the timing model.
``pclk`` is asynchronous and has no insertion target.

IR drop share
=============

Static IR drop inside the block is limited to 2% of the supply on each rail,
measured from feed sites on M9 every 50 um in x and y, with the VSS sites offset
by 25 um. This share belongs to the block alone. The drop of the chip grid down
to those sites adds to it and must fit in the chip's own share. The chip's M9
connections must be at least as dense as those sites.

Release 1.4 measures on its handed-off database 0.73% on VDD and 1.11% on VSS
(7.0 mV) at the slow corner (0.63 V), 0.59% and 0.90% (6.3 mV) at the typical
corner (0.7 V), which the sign-off judges, and 0.57% and 0.75% (5.8 mV) at the
fast corner (0.77 V), with the workload's power (run release-1.4). Every
figure is under 1.8%, so the chip grid above keeps at least a tenth of the 2%
budget. A chip budget can take the block's drop as 4.6 mV on VDD and 7.0 mV on
VSS at the slow corner and 4.4 mV and 5.8 mV at the fast corner.

The feed sites keep one lattice and origin in every release: 9 VDD and 6 VSS
sites over the core, a VDD site 14 um east and 13 um north of the block's
origin (modulo 50 um) and the VSS sites offset by 25 um in x and y, so the
chip's M9 connections need not change between releases.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - pins
   * - 0 to 10
     - ``clk``
     - ``scan_in[i]`` and ``scan_out[i]`` for chain *i*
   * - 11
     - ``pclk``
     - ``scan_in[11]`` and ``scan_out[11]``

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. ``scan_mode`` hands reset to the tester through the reset ports.
``scan_en`` also enables every clock gate. The chains are stitched after
placement, and their lengths are delivered with the netlist. The SRAM macros
and the two flops of the ``por_n`` synchronizer, which have an asynchronous
clear, are not on the chains. The tester holds ``por_n``, ``rst_n`` and
``presetn`` high while it shifts.

Writeback limit
===============

From release 1.2, CTRL.WB_LIMIT (bits 13:8, read and write, reset value 0)
caps the slice's writebacks in flight, so that the slices of a die can share
the fabric's write buffers. 0 sets no limit beyond the 48 entries of the
tracker, a value from 2 to 48 caps the entries in use at that value, 1 acts as
2, and 49 to 63 act as 48. The field can be written before traffic or while
traffic runs. A lowered limit frees nothing early, and STATUS.TRACKER_USED
keeps reporting the entries in use. A core reset returns CTRL to 0x0000_0003,
so software must write the limit again after a core reset of the slice. An
APB reset alone leaves CTRL as it was.

The limit sets the rate at which a release drains, 4\ *L* / 124 beats per
cycle up to one beat per cycle (*Kaitaia-SCC Specification*, section
Throughput). For a fully dirty slice:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - WB_LIMIT
     - release of a fully dirty slice
   * - 1 or 2
     - about 127,000 cycles
   * - 8
     - about 31,800 cycles
   * - 16
     - about 15,900 cycles (15,934 in the testbench's workload run)
   * - 24
     - about 10,700 cycles
   * - 0, or 31 and above
     - at most about 8,340 cycles

The field is in the views of release 1.2 and later and not in release 1.1's,
whose CTRL bits 13:8 read 0. A chip that may receive either release can write WB_LIMIT and read
CTRL back: a release 1.1 block returns 0 in those bits and sets no limit.

Hand-off views
==============

The views are written from a database that carries the kit update. It holds
no xp33 cell and no XOR2xp5 or XNOR2xp5 cell, and its parasitics use the raised
wire capacitance, so the chip must use the updated kit with these views.

The views of release 1.4 (commit ee40a89) come from the kit update's ECO
database ``build/scc_eco/6_final.odb`` of run rtl-14-c, whose sign-offs ended
in SIGNOFF PASS at the release bars in run release-1.4. ``make eco-views``
writes every view into ``build/scc_eco/views``. The block's ports, pin places
and layers, outline and macro places are those of releases 1.1 to 1.3, and the
netlist, GDS, parasitics, timing models and the port budgets in the
constraints are new with each release. The views cover the modes ``func`` and
``shift`` and the corners SS (0.63 V, 100 C), TT and FF of the sign-off. The
timing models' clock-to-output of ``axi_awvalid`` at the smallest load is
510.8 ps at the slow corner, within the fabric's port budget.

``make views`` writes the same set from the database before the kit update into
``build/scc/views``, for comparison only.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - view
     - file
     - modes and corners
     - content
   * - GDS
     - ``scc.gds``
     - layout
     - full layout of the block; the SRAM macros are empty cells with their LEF
       pins
   * - abstract LEF
     - ``scc.lef``
     - layout
     - outline, signal pins, power pins and routing blockages
   * - netlist
     - ``scc.v``
     - both modes
     - Verilog netlist with the scan chains stitched, without filler and tap
       cells
   * - constraints
     - ``scc_func.sdc``, ``scc_shift.sdc``
     - ``func`` and ``shift``
     - SDC for the function and shift modes, with the port budgets of this layout
   * - pin order
     - ``scc_pins.csv``
     - layout
     - edge, order, layer and position of every pin
   * - timing model
     - ``scc_SS.lib``, ``scc_TT.lib``, ``scc_FF.lib``
     - ``func`` at SS, TT and FF
     - Liberty model of the block at each sign-off corner, each written in a
       session of its own and without the input driving cell
   * - parasitics
     - ``scc.spef``
     - SS, TT and FF
     - SPEF of the routed block with the raised wire capacitance; one
       extraction serves every corner
