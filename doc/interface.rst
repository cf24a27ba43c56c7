=====================
Kaitaia-SCC Interface
=====================

The block ``scc`` meets the slice crossbar on its west edge, the data banks on
its east edge, the die fabric on its north edge, and the fence requester, the
APB bus and the tester on its south edge. All functional ports except the APB
port are timed by ``clk``. Every output comes from a flop, through at most one
small gate for the ready outputs and for ``axi_awvalid`` and ``axi_wvalid``,
which the power-on reset gates. Every input is registered at the block edge,
except ``axi_awready``, ``axi_wready`` and ``fence_done_ready``, which act in
the cycle in which they arrive. The function behind the ports is described in
*Kaitaia-SCC Specification*.

Conventions
===========

Edge *k* is a rising edge of ``clk``, and the value of a signal at edge *k* is
the value sampled just before it.

* A transfer on a valid and ready pair happens at edge *k* when both are 1 at
  edge *k*. A sender holds valid and its payload from the cycle it raises valid
  until the transfer.
* A crossbar request accepted at edge *k* has its result on ``bank_lk_*`` with
  ``bank_lk_valid`` at 1 at edge *k*\+4. Results come in acceptance order,
  exactly one for each accepted request. Walker ops give no result.
* A data-bank read with ``bank_wb_valid`` at 1 at edge *j* returns with
  ``bank_ret_valid`` at 1 at edge *j*\+2, exactly. Returns come in command
  order, without backpressure, and ``bank_ret_valid`` is 0 at every edge that
  has no command two edges before it.
* A fence accepted at edge *k* holds ``fence_req_ready`` at 0 from edge *k*\+1
  until its completion handshake has happened. ``fence_req_ready`` is 1 at
  every other edge at which the block is out of reset and the state clear has
  ended, so again from the edge after a completion handshake. ``fence_done_*``
  are stable while ``fence_done_valid`` is 1 and ``fence_done_ready`` is 0.
* The AXI4 write channels follow the AXI4 rules. W beats follow the order of
  their addresses.
* The APB port follows APB3 in ``pclk``.

``xbar_req_ready`` comes from a flop, ANDed with the drain state of a core
reset and with the power-on reset, and ``xbar_req_valid`` loads only that flop
and the input registers. The
block therefore decides one cycle ahead whether it takes a request.
``xbar_req_ready`` is 1 at every edge at which the block is out of reset and the
state clear has ended, except in these cases:

* At edge *k*\+2 after a FILL_LOCAL or FILL_REMOTE accepted at edge *k*,
  whatever its result. The FILL writes a tag macro at the edge at which a
  request accepted in that slot would read the tag macros, so the slot stays
  empty.
* At edge *k*\+1 when a fence walk had an op waiting for a slot at edge *k*,
  and either it had waited through the slots of edges *k*\-2, *k*\-1 and *k*
  without being given one, or ``xbar_req_valid`` was 0 at edge *k*. With a
  request at every edge, ``xbar_req_ready`` is therefore 0 at one edge in four
  while a walk has work. The slot stays empty when the walk has no op left for
  it.
* From the start of the drain of a core reset, or from the fall of ``por_n``,
  to the end of the state clear (see `Resets`_).

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 44

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized to ``clk`` inside
   * - ``por_n``
     - in
     - 1
     - asynchronous
     - power-on reset of the core, active low, acts at once when asserted and
       is released through a synchronizer to ``clk``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, synchronized to ``pclk`` inside
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - shift enable of the scan flops and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, the reset ports bypass the reset synchronizers
   * - ``scan_in``
     - in
     - 12
     - clock of the chain
     - chain inputs, bit *i* for chain *i*
   * - ``scan_out``
     - out
     - 12
     - clock of the chain
     - chain outputs

Crossbar
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``xbar_req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``xbar_req_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a request at this edge
   * - ``xbar_req_addr``
     - in
     - 40
     - ``clk``
     - byte address
   * - ``xbar_req_op``
     - in
     - 3
     - ``clk``
     - opcode, see `Opcodes`_
   * - ``xbar_req_sector``
     - in
     - 4
     - ``clk``
     - sector mask, bit *i* for sector *i*
   * - ``xbar_req_scope``
     - in
     - 2
     - ``clk``
     - scope of the request

Data banks
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``bank_lk_valid``
     - out
     - 1
     - ``clk``
     - result of one accepted crossbar request
   * - ``bank_lk_hit``
     - out
     - 1
     - ``clk``
     - the data banks carry out the access in ``bank_lk_way``
   * - ``bank_lk_retry``
     - out
     - 1
     - ``clk``
     - the request must be sent again
   * - ``bank_lk_set``
     - out
     - 8
     - ``clk``
     - ``addr[14:7]`` of the request
   * - ``bank_lk_way``
     - out
     - 3
     - ``clk``
     - way of the access when ``bank_lk_hit`` is 1, else 0
   * - ``bank_wb_valid``
     - out
     - 1
     - ``clk``
     - read command for one sector
   * - ``bank_wb_set``
     - out
     - 8
     - ``clk``
     - set to read
   * - ``bank_wb_way``
     - out
     - 3
     - ``clk``
     - way to read
   * - ``bank_wb_sector``
     - out
     - 2
     - ``clk``
     - sector to read
   * - ``bank_ret_valid``
     - in
     - 1
     - ``clk``
     - return of the read command two edges earlier
   * - ``bank_ret_data``
     - in
     - 288
     - ``clk``
     - four (72,64) SEC-DED words, see `SEC-DED code`_

Fabric
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready, used in its own cycle
   * - ``axi_awid``
     - out
     - 6
     - ``clk``
     - index of the tracker entry
   * - ``axi_awaddr``
     - out
     - 40
     - ``clk``
     - line address with the first sector of the burst, low five bits 0
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - beats less one, 0 to 3
   * - ``axi_awsize``
     - out
     - 3
     - ``clk``
     - 3'b101, 32 bytes
   * - ``axi_awburst``
     - out
     - 2
     - ``clk``
     - 2'b01, INCR
   * - ``axi_awcache``
     - out
     - 4
     - ``clk``
     - 4'b0011
   * - ``axi_awprot``
     - out
     - 3
     - ``clk``
     - 3'b000
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready, used in its own cycle
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - one sector, corrected
   * - ``axi_wstrb``
     - out
     - 32
     - ``clk``
     - all ones or all zeros, see `Writebacks`_
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - last beat of the burst
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - 1 except while the core flops are in reset
   * - ``axi_bid``
     - in
     - 6
     - ``clk``
     - ID of the answered burst
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - 0 is OKAY, every other value is an error

Fence
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fence_req_valid``
     - in
     - 1
     - ``clk``
     - fence request valid
   * - ``fence_req_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a fence at this edge
   * - ``fence_req_release``
     - in
     - 1
     - ``clk``
     - 1 for a release, 0 for an acquire
   * - ``fence_req_scope``
     - in
     - 2
     - ``clk``
     - scope of the fence
   * - ``fence_done_valid``
     - out
     - 1
     - ``clk``
     - completion of the accepted fence
   * - ``fence_done_ready``
     - in
     - 1
     - ``clk``
     - completion ready, used in its own cycle
   * - ``fence_done_release``
     - out
     - 1
     - ``clk``
     - kind of the completed fence
   * - ``fence_done_scope``
     - out
     - 2
     - ``clk``
     - scope of the completed fence
   * - ``fence_done_error``
     - out
     - 1
     - ``clk``
     - a writeback that the fence waited on had an error, see `Errors`_

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, see `Registers`_
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access to an unmapped offset, valid with ``apb_pready``

Opcodes
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``xbar_req_op``
     - op
   * - 0
     - READ
   * - 1
     - WRITE
   * - 2
     - FILL_LOCAL
   * - 3
     - FILL_REMOTE
   * - 4 to 7
     - reserved

Crossbar results
================

The table gives the result of one accepted crossbar request and the change it
makes. A line is *pending* when a tracker entry holds it and that entry has not
received its write response. A (set, way) is *busy* on the same condition.
A *free entry* is one that the request may use under the reservation given in
`Requests that meet`_, row tracker full. *Hit* means that a valid way of the
set holds the request's tag and passes its parity check. A result with
``bank_lk_retry`` at 1 always has ``bank_lk_hit`` at 0 and ``bank_lk_way`` at
0, and changes nothing unless the table says so. Every accepted request adds
one to CNT_LOOKUPS, every result with hit to CNT_HITS and every result with
retry to CNT_RETRIES.

.. list-table::
   :header-rows: 1
   :widths: 13 37 6 7 7 30

   * - op
     - condition
     - hit
     - retry
     - way
     - change
   * - READ
     - hit
     - 1
     - 0
     - way
     - none
   * - READ
     - miss, line not pending
     - 0
     - 0
     - 0
     - none
   * - READ
     - miss, line pending
     - 0
     - 1
     - 0
     - none
   * - WRITE
     - hit, line clean or dirty under the request's scope
     - 1
     - 0
     - way
     - the mask is added to the dirty sectors, and the line takes the request's
       scope
   * - WRITE
     - hit, line dirty under another scope, mask not zero, a free entry, way not
       busy
     - 1
     - 0
     - way
     - writeback of the old dirty sectors under the old scope, then the line
       takes the request's scope and the mask as its dirty sectors
   * - WRITE
     - hit, line dirty under another scope, mask not zero, no free entry or way
       busy
     - 0
     - 1
     - 0
     - none
   * - WRITE
     - hit, mask zero
     - 1
     - 0
     - way
     - a clean line takes the request's scope, a dirty line is unchanged
   * - WRITE
     - miss, line not pending
     - 0
     - 0
     - 0
     - none
   * - WRITE
     - miss, line pending
     - 0
     - 1
     - 0
     - none
   * - FILL
     - hit, the line is already present
     - 0
     - 0
     - 0
     - none, and the data banks must not write
   * - FILL
     - line pending
     - 0
     - 1
     - 0
     - none
   * - FILL
     - a victim is found (lowest invalid way not busy, else oldest valid clean
       way not busy)
     - 1
     - 0
     - victim
     - the victim's tag word is written with the tag and the fill counter, and
       its state becomes valid, remote for FILL_REMOTE, dirty mask from the
       request, scope from the request
   * - FILL
     - no victim, no invalid busy way in the set, some valid dirty way not
       busy, a free entry
     - 0
     - 1
     - 0
     - writeback of the oldest valid dirty way that is not busy, and that way
       becomes invalid
   * - FILL
     - no victim, and an invalid busy way in the set, or no valid dirty way
       that is not busy, or no free entry
     - 0
     - 1
     - 0
     - none
   * - reserved
     - any
     - 0
     - 0
     - 0
     - ERR_STATUS.RESERVED_OP is set

The rows are checked from the top, so for FILL a hit comes before a pending
line. The age rule, under which the lower-numbered of two ways with equal ages
counts as older, is given in *Kaitaia-SCC Specification*, section Address and
stored state.

Fences
======

A release of scope *s* completes after every sector that was dirty under *s* at
its acceptance has been written back and every earlier writeback of scope *s*
has its response. An acquire of scope *s* completes after its walk has
invalidated every line that was valid, remote and of scope *s* when the walker
visited its set, and after every writeback of scope *s* started before the end
of the walk has its response. The completion repeats the kind and scope of the
fence, and ``fence_done_error`` is 1 if any writeback of the scope's closing
epoch was answered with an error or had a beat with an uncorrectable ECC error.
A release of a scope with no dirty sector visits no set and completes once the
earlier writebacks of its scope have their responses.

A remote miss of scope *s* is outstanding from the miss answer (hit 0 and retry
0) to a READ or WRITE of a remote line until its FILL_REMOTE is accepted with
hit 1 or finds the line present. The requester must complete or discard every
outstanding remote miss of scope *s* before it sends an acquire of scope *s*.
A discarded miss must read memory again after the acquire has been sent. The
block installs a FILL_REMOTE without regard to the acquire, even after the walk
has passed its set. A FILL whose data was read before a release on the other
die would otherwise install data older than that release after the acquire
that covers it, and a later READ would hit it.

Writebacks
==========

Each tracker entry sends one burst for one line, from the first to the last
dirty sector of its mask.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - ``axi_awid``
     - entry index, 0 to ``TRACKER_ENTRIES`` less one
   * - ``axi_awaddr``
     - ``{line address, first sector, 5'b0}``
   * - ``axi_awlen``
     - last sector less first sector
   * - ``axi_wdata``
     - the sector's 256 data bits after correction, data word *k* in bits
       ``64k+63`` to ``64k``
   * - ``axi_wstrb``
     - all ones for a dirty sector, all zeros for a clean sector inside the burst
       and for a beat with an uncorrectable error
   * - ``axi_wlast``
     - 1 on the beat of the last sector

The data of a beat with ``axi_wstrb`` at zero is free. An ID is never used for a
second burst before the response of the first has arrived, and responses may
come in any order across IDs. A response is taken whenever ``axi_bready`` is 1,
and it frees its entry whatever its ``axi_bresp``. The block does not send the
write again after an error.

Data-bank reads
===============

For each burst, in address order, the block reads the dirty sectors in
ascending order, one command per sector and at most one per cycle. Clean sectors
inside the burst are not read. ``bank_ret_data`` holds four words, and word *k*
(0 to 3) has its data in bits ``64k+63`` to ``64k`` and its check byte in bits
``256+8k+7`` to ``256+8k``.

SEC-DED code
------------

Each word has 64 data bits ``d[63:0]`` and the check byte ``c[7:0]``. Data bit
*i* has the 7-bit column ``h[i]``, which is the *i*-th integer, counting from 0,
among the integers from 3 to 127 in ascending order that have at least two bits
set. The columns are, in hexadecimal:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - ``h[i]``
   * - 0 to 7
     - 03 05 06 07 09 0A 0B 0C
   * - 8 to 15
     - 0D 0E 0F 11 12 13 14 15
   * - 16 to 23
     - 16 17 18 19 1A 1B 1C 1D
   * - 24 to 31
     - 1E 1F 21 22 23 24 25 26
   * - 32 to 39
     - 27 28 29 2A 2B 2C 2D 2E
   * - 40 to 47
     - 2F 30 31 32 33 34 35 36
   * - 48 to 55
     - 37 38 39 3A 3B 3C 3D 3E
   * - 56 to 63
     - 3F 41 42 43 44 45 46 47

Check bit ``c[j]`` for *j* from 0 to 6 is the XOR of every ``d[i]`` whose
column has bit *j* set. ``c[7]`` is the XOR of ``d[63:0]`` and ``c[6:0]``, so
that the XOR of all 72 stored bits of a clean word is 0. The check byte is
stored with ``c[j]`` in its bit *j*.

To check a word, the syndrome ``s[6:0]`` is the recomputed ``c[6:0]`` XOR the
stored ``c[6:0]``, and ``p`` is the XOR of all 72 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - ``p``
     - ``s``
     - outcome
   * - 0
     - 0
     - clean
   * - 1
     - 0
     - ``c[7]`` in error, data correct, counted as corrected
   * - 1
     - one bit set
     - that check bit in error, data correct, counted as corrected
   * - 1
     - equal to ``h[i]``
     - ``d[i]`` is inverted, counted as corrected
   * - 1
     - two or more bits set and no matching column
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable

Examples of data and check byte, in hexadecimal:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``d[63:0]``
     - ``c[7:0]``
   * - 0000000000000000
     - 00
   * - 0000000000000001
     - 83
   * - 8000000000000000
     - C7
   * - 0123456789ABCDEF
     - 9C
   * - FFFFFFFFFFFFFFFF
     - FF

ECC events count once per beat. A beat with an uncorrectable word counts once
in CNT_ECC_UNCORRECTED and sets ERR_STATUS.ECC_UNCORRECTED, even if another of
its words was corrected. A beat whose words are all clean or corrected, with at
least one corrected, counts once in CNT_ECC_CORRECTED and sets
ERR_STATUS.ECC_CORRECTED. Beats that are not read (clean sectors inside a burst
and beats sent during a core-reset drain) are not checked. With CTRL.ECC_EN at
0 the data passes unchecked, nothing is counted or flagged, and the strobes
follow the dirty mask alone. The value of CTRL.ECC_EN that governs a beat is
given in *Kaitaia-SCC Specification*, section Writeback data path.

Registers
=========

The registers are 32 bits wide at word-aligned byte offsets. They are held in
``clk`` flops, take their reset values at a core reset, and keep them through an
APB reset. An access to an address not in the map, including an address that is
not word aligned, ends with ``apb_pslverr`` at 1 and ``apb_prdata`` at 0, and a
write there is ignored. Bits not listed read 0 and ignore writes. Each access
ends after a number of wait states that is free.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 16 32

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x5343_4301
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - enables and the writeback limit
   * - 0x008
     - STATUS
     - RO
     - live
     - fence, walker and tracker state
   * - 0x00C
     - ERR_STATUS
     - W1C
     - 0
     - error flags
   * - 0x010
     - ERR_ADDR_LO
     - RO
     - 0
     - address bits 31 to 0 of the last logged error
   * - 0x014
     - ERR_ADDR_HI
     - RO
     - 0
     - address bits 39 to 32 in bits 7 to 0
   * - 0x018
     - ERR_INFO
     - RO
     - 0
     - details of the last logged error
   * - 0x020
     - CNT_ECC_CORRECTED
     - RW, write clears
     - 0
     - beats with a corrected word
   * - 0x024
     - CNT_ECC_UNCORRECTED
     - RW, write clears
     - 0
     - beats with an uncorrectable word
   * - 0x028
     - CNT_WRITE_ERR
     - RW, write clears
     - 0
     - write responses other than OKAY
   * - 0x02C
     - CNT_PARITY
     - RW, write clears
     - 0
     - crossbar requests that met a tag parity error
   * - 0x030
     - CNT_LOOKUPS
     - RW, write clears
     - 0
     - crossbar requests accepted
   * - 0x034
     - CNT_HITS
     - RW, write clears
     - 0
     - results with hit
   * - 0x038
     - CNT_RETRIES
     - RW, write clears
     - 0
     - results with retry
   * - 0x03C
     - CNT_WRITEBACKS
     - RW, write clears
     - 0
     - write address handshakes
   * - 0x040
     - CNT_FENCES
     - RW, write clears
     - 0
     - fence completion handshakes

.. list-table::
   :header-rows: 1
   :widths: 15 30 12 43

   * - access
     - read
     - write
     - notes
   * - RO
     - value
     - ignored
     - no error response
   * - RW
     - value
     - value
     -
   * - W1C
     - value
     - a 1 clears the bit
     - a 0 leaves the bit
   * - RW, write clears
     - count
     - clears to 0
     - the written value does not matter, the count wraps at 2\ :sup:`32`

A write that clears a counter wins over an event in the same cycle, which is
not counted. An event sets its ERR_STATUS bit even in the cycle of a write of 1
that clears it, so the bit stays set. A write takes effect at the ``clk`` edge
at which a CTRL write loads (*Kaitaia-SCC Specification*, section Writeback
limit). An event is counted, and sets its ERR_STATUS bit, at these edges:

* a crossbar request at its result edge *k*\+4,
* a write address or a fence completion at the edge after its handshake,
* a write response two edges after its handshake,
* an ECC event at the edge after its beat leaves the return register
  (*Kaitaia-SCC Specification*, section Writeback data path), which is four
  edges after the beat's read command unless the W channel holds every other
  slot.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 52

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - 0
     - PARITY_EN
     - tag parity is checked
   * - CTRL
     - 1
     - ECC_EN
     - returns are checked and corrected
   * - CTRL
     - 13:8
     - WB_LIMIT
     - limit on the tracker entries in use, reset value 0 (0 for no limit,
       1 acts as 2, 49 to 63 act as 48)
   * - STATUS
     - 0
     - FENCE_BUSY
     - a fence has been accepted and its completion not yet handshaken
   * - STATUS
     - 1
     - FENCE_RELEASE
     - kind of the last accepted fence, 0 after a core reset
   * - STATUS
     - 3:2
     - FENCE_SCOPE
     - scope of the last accepted fence, 0 after a core reset
   * - STATUS
     - 4
     - WALK_ACTIVE
     - the walker is on a fence walk
   * - STATUS
     - 5
     - CLEARING
     - the state clear after a core reset is running
   * - STATUS
     - 13:8
     - TRACKER_USED
     - tracker entries in use
   * - STATUS
     - 21:16
     - TRACKER_ENTRIES
     - value of the parameter
   * - ERR_STATUS
     - 0
     - ECC_CORRECTED
     - a word was corrected
   * - ERR_STATUS
     - 1
     - ECC_UNCORRECTED
     - a word was uncorrectable
   * - ERR_STATUS
     - 2
     - TAG_PARITY
     - a crossbar request met a tag parity error
   * - ERR_STATUS
     - 3
     - WRITE_RESP
     - a write response other than OKAY arrived
   * - ERR_STATUS
     - 4
     - RESERVED_OP
     - a request with a reserved opcode was accepted
   * - ERR_INFO
     - 0
     - KIND
     - 0 for an uncorrectable ECC error, 1 for a write response
   * - ERR_INFO
     - 5:4
     - SCOPE
     - scope of the writeback
   * - ERR_INFO
     - 13:8
     - ID
     - AXI ID of the burst, for KIND 1
   * - ERR_INFO
     - 17:16
     - BRESP
     - the response, for KIND 1

WB_LIMIT reads back as written, including the values 1 and 49 to 63, without an
error response. The limit *L* that WB_LIMIT sets, the way it enters the
reservation and when a write of it binds are given in *Kaitaia-SCC
Specification*, section Writeback limit, and its effect on requests in
`Requests that meet`_, row tracker full. A write to CTRL sets all of its fields
at one ``clk`` edge, or none of them when an APB reset ends the write first.
The write completes only after the ``clk`` side has loaded CTRL, so a read that
follows returns the new value. TRACKER_USED counts the entries allocated and
not yet freed by a registered write response.

For an uncorrectable ECC error, ERR_ADDR holds the line address with the beat's
sector and the low five bits at 0, and ERR_INFO holds ID 0 and BRESP 0. For a
write response ERR_ADDR holds the burst's ``axi_awaddr``. Each logged error
replaces the previous log. When both kinds arrive in one cycle, the write
response is logged.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 20 34 20 26

   * - error
     - response of the block
     - flag and counter
     - log and fence flag
   * - write response other than OKAY
     - the entry is freed, the line stays as the allocation left it, the data
       of the burst is lost and the write is not repeated
     - WRITE_RESP, CNT_WRITE_ERR
     - ERR_ADDR and ERR_INFO, error flag of the entry's scope and epoch
   * - uncorrectable ECC error
     - the beat is sent with ``axi_wstrb`` at zero
     - ECC_UNCORRECTED, CNT_ECC_UNCORRECTED
     - ERR_ADDR and ERR_INFO, error flag of the burst's scope and epoch
   * - corrected ECC error
     - the beat is sent corrected
     - ECC_CORRECTED, CNT_ECC_CORRECTED
     - none
   * - tag parity error on a valid way
     - the way does not match
     - TAG_PARITY, CNT_PARITY once per request
     - none
   * - reserved opcode
     - result with hit 0 and retry 0, no change
     - RESERVED_OP
     - none

The error flag of a scope and epoch is reported by the completion of the next
fence of that scope that waits on that epoch, release or acquire, and is then
cleared. An error on a writeback started by traffic before any fence is
therefore reported by the next fence of its scope.

Tag parity is checked on crossbar requests, and only with CTRL.PARITY_EN at 1.
Walker ops neither check it nor count it. A tag is never repaired. A walker op
writes a dirty way back to the address formed from its stored tag, whether or
not that tag passes parity.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - requests on one set or one line in consecutive cycles
     - The outcome is that of the requests carried out one at a time in
       acceptance order, walker ops included. A READ accepted in the cycle after
       a FILL of the same line hits the filled way. The second of two FILLs of
       one line sent back to back finds the line present. No request is
       accepted at the second edge after a FILL (see `Conventions`_).
   * - a WRITE that changes the scope of a dirty line
     - As in `Crossbar results`_. The writeback of the old sectors reads the data
       banks after the WRITE's result has reached them, or before, and the
       order is free. Memory may therefore receive the WRITE's data for a
       sector in both masks early. That sector stays dirty under the new scope
       and is written back again.
   * - a WRITE hit on a line whose writeback has no response yet
     - The mask is added to the dirty sectors. The writeback in flight may or
       may not carry the new data. A later writeback of the line (scope change,
       eviction or fence walk) waits for the response, a crossbar request by
       retry and the walker by coming back to the way.
   * - a FILL whose only candidates are dirty
     - The writeback of the oldest dirty way that is not busy starts, that way
       becomes invalid, and the FILL is answered with retry. A READ or WRITE of
       the evicted line is answered with retry until the writeback has its
       response, and misses after it. Requests to the other ways go on as
       usual. While the invalid busy way remains, every FILL into the set that
       finds no victim is answered with retry and starts no writeback, so a
       set has one such writeback at a time. A replay is answered with retry
       until the writeback has its response, about 125 cycles later, and then
       takes the invalid way, unless another way becomes a victim first.
   * - a FILL whose candidates are held by writebacks
     - Busy ways are skipped. If every way is busy, or none is usable and no
       entry is free, the FILL is answered with retry.
   * - a FILL of a line that is already present
     - Hit 0 and retry 0, nothing changes, and the data banks must not write.
   * - a miss that matches a writeback in flight
     - READ, WRITE and FILL are answered with retry until the writeback has its
       response. A request whose T and U cycles meet the arrival of that
       response may get either retry or the ordinary outcome.
   * - a release and the writes around it
     - A release of scope *s* covers every WRITE of scope *s* accepted at an
       edge before the release and not answered with retry. A WRITE accepted at
       the same edge or later, up to the completion handshake, may or may not be
       covered, and one accepted after the handshake is not. The requester must
       therefore send a release of scope *s* only after every WRITE of scope
       *s* that it sent has its result, no retried WRITE of scope *s* waits to
       be sent again, and every WRITE miss of scope *s* has been completed by a
       FILL and a replay of the WRITE answered with hit. A WRITE still in the
       pipeline when the release is sent is covered only if it is not retried,
       which the requester cannot know, so it waits for the result.
   * - two WRITEs of one line
     - Each is carried out in acceptance order, so a WRITE that is retried and
       replayed after a newer WRITE of the same line leaves the older data
       last. The requester must therefore keep at most one WRITE per line
       outstanding, sent or waiting to be sent again, and must send a retried
       WRITE again before any newer WRITE of that line.
   * - a FILL and the memory data it carries
     - The block installs a FILL without any check of its data. The data must
       be memory data no older than the last writeback of the line, whose
       response has arrived before the FILL is accepted. The miss handling
       therefore reads memory only after the miss answer (hit 0 and retry 0)
       and merges the misses to one line into one FILL.
   * - an acquire and traffic
     - A request accepted between the acquire's acceptance and its completion
       handshake may see a remote line of scope *s* present or gone, and a
       FILL_REMOTE of scope *s* in that interval may or may not be invalidated.
       A request accepted after the handshake finds no line that was valid,
       remote and of scope *s* at the acceptance, unless a request accepted
       after the acceptance has filled it again or given it another scope. A
       WRITE of another scope gives the whole line that scope, even when its
       mask covers only some sectors, and the acquire then leaves the line
       valid with the remote data of its other sectors (*Kaitaia-SCC
       Specification*, section Operations).
   * - a fence while a fence runs
     - ``fence_req_ready`` is 0 and the request waits.
   * - tracker full
     - A request that needs an entry and finds none that it may use is answered
       with retry and changes nothing. Requests that need no entry go on as
       usual. The entries are shared under one reservation, which belongs to
       the side, crossbar or walker, that was refused for want of an entry
       first. With no reservation, a free entry goes to the first op that needs
       one, from either side. After a crossbar request has been refused, the
       walker takes an entry only while at least two are free, so the last free
       entry goes to a crossbar request, until a crossbar request has been
       given an entry. This also ends when a FILL or WRITE whose
       set and low nine tag bits equal those of the last crossbar request
       refused for want of an entry needs no entry and is answered without
       retry, for example a replayed FILL that finds a clean way. A request
       answered with retry for another reason does not end it. A different line
       with the same set and nine tag bits can end it early, and the refused
       request then waits for the reservation. Such a request also counts as
       served while the walker holds the reservation. After the walker has been
       refused, a crossbar request that needs an entry is answered with retry
       unless at least two entries are free, until the walker has been given an
       entry or has nothing left to write back. If the other side was refused
       in the meantime and not served since, the reservation then passes to it.
       Whether a request near the freeing of an entry finds it free is free.

       CTRL.WB_LIMIT also limits the entries. With *L* its
       effective limit, an entry counts as free only while fewer than *L* are
       in use, and two count as free only while fewer than *L* less one are in
       use. An entry is in use from the allocation to the cycle after its write
       response. A request refused by the limit is answered with retry exactly
       as for a full tracker, and the pipeline does not stall. Lowering *L*
       frees no entry in use, and nothing is allocated until fewer than *L* are
       in use, while STATUS.TRACKER_USED may read more than *L*. Once a CTRL
       write has completed and the entries in use have fallen to *L* or fewer,
       they do not exceed *L* until the next CTRL write, and neither does the
       number of bursts whose write address has been handshaken and whose
       response has not. Requests that pass the U stage before the setup phase
       of the write see the old limit, and those accepted after its completion
       see the new one.
   * - staging full
     - Data-bank reads wait for a free slot and W beats wait for the fabric.
       Lookups are not affected until the tracker is full.

Resets
======

No port accepts a transfer while the logic behind it is in reset.
``xbar_req_ready`` and ``fence_req_ready`` are 0 from the drain to the end of
the state clear, and ``apb_pready`` is 0 while an access cannot be carried out.
``axi_bready`` stays 1 through the drain and is 0 only while the core flops are
in reset, in the last cycles of the core reset. From the fall of ``por_n`` to
the end of the power-on reset, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready``, ``xbar_req_ready`` and ``fence_req_ready`` are 0, before any
clock edge and from any state of the flops. A return on ``bank_ret_*`` that
arrives while the core flops are in reset is ignored, and so is a write
response for an ID whose entry is not in use, which changes neither
CNT_WRITE_ERR nor ERR_STATUS. Both can happen only after a drain that ended on
its timeout or after a power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - core reset alone
     - Let edge *s* be the first at which ``rst_n`` is sampled low. The drain
       described in *Kaitaia-SCC Specification*, section Core reset, starts at
       edge *s*\+2 and is latched, so the drain, the core reset and the state
       clear run to their end even if ``rst_n`` rises again meanwhile.
       ``xbar_req_ready`` and ``fence_req_ready`` are 0 from edge *s*\+3. The
       results due up to edge *s*\+3 appear, and the requests whose results
       are due later give none and change nothing. A write address already
       presented stays valid until accepted, every burst whose address was
       presented completes its beats, and every response is taken. Only a
       drain that ends on its timeout, against a fabric that has made no
       handshake on the write channels for the length of the timeout
       (*Kaitaia-SCC Specification*, section Core reset), may cut an address
       or a burst. The core flops are then reset, with ``axi_bready`` at 0,
       until ``rst_n`` has risen and been synchronized, for one cycle at
       least. The state clear then runs with STATUS.CLEARING at 1. With *x*
       the first edge at which ``axi_bready`` is 1 again, ``fence_req_ready``
       is 1 from edge *x*\+128 and ``xbar_req_ready`` from edge *x*\+129.
       CTRL returns to 0x0000_0003, so WB_LIMIT is 0 and no limit applies.
       A fence in progress is lost. Its completion may or may not be
       handshaken during the drain and at the first edge at which
       ``axi_bready`` is 0, and is not presented later. The APB side keeps
       working.
   * - power-on reset
     - ``por_n`` asserted at any time, also during a drain, resets the core
       without a drain. The five handshake outputs above are 0 from the fall of
       ``por_n``, and every other control output is known from the third edge
       after it. Every request, fence, burst and response in progress is lost.
       A result due at the first or second edge after ``por_n`` falls may
       still be given, and ``bank_wb_valid`` and ``fence_done_valid`` may still
       be 1 there. From the third edge no result, read command or completion is
       given for anything accepted before. Let edge *p* be the first at which
       ``por_n`` is sampled high. The synchronized power-on reset is released
       after edge *p*\+1, and the core flops leave reset at edge *p*\+2 if
       ``rst_n`` is high, or when ``rst_n`` has risen and been synchronized.
       The state clear then runs and the ports open at the edges given for a
       core reset, about 132 cycles after ``por_n`` rises. With ``por_n`` and
       ``rst_n`` both asserted, ``por_n`` wins. APB accesses meet it as they
       meet a core reset (see the row APB access during a core reset).
   * - APB reset alone
     - Any access in flight ends without ``apb_pready``, and a write in flight
       either takes effect whole or not at all. A CTRL write never sets one of
       its fields without the others, so WB_LIMIT is either the value written
       or the value before. The registers keep their values and traffic and
       fences go on. This needs ``clk`` running during the APB reset and an
       APB reset of at least one ``pclk`` cycle, and at power-on both resets
       asserted together.
   * - both resets
     - Each domain goes through its own sequence. At power-on ``por_n`` and
       ``presetn`` are both asserted.
   * - first request after a core or power-on reset
     - The first request accepted when ``xbar_req_ready`` rises sees an empty
       slice. READ and WRITE miss with retry 0, a FILL takes way 0, and a fence
       completes when its walk ends.
   * - first access after an APB reset
     - An access that starts in the first ``pclk`` cycle after ``presetn`` rises
       waits with ``apb_pready`` at 0 until the APB side has left reset and the
       handshake with the ``clk`` side is idle, and then completes normally.
   * - APB access during a core reset
     - An access to a mapped register that reaches the ``clk`` side during the
       drain or the core reset waits with ``apb_pready`` at 0 and is carried
       out after the core flops have left reset, on the registers as they are
       then. A read of CTRL then returns 0x0000_0003 and a write takes effect
       after the reset. A write that the ``clk`` side carried out before the
       core reset and that completes on the APB port after the core flops have
       left reset is applied again in the first cycle after they leave reset.
       A write that completed on the APB port before the drain began leaves
       CTRL at its reset value. One that completes during the drain or while
       the core flops are in reset leaves either value. One that completes
       after they have left reset leaves the written value, never a mixture.
       Counter clears and W1C writes follow the same rules as CTRL writes. A
       read is carried out once. One carried out before the reset returns the
       value it read then, for example a counter's value before the reset
       cleared it. A read returns one register value, never a mixture. An
       access to an address not in the map is answered with ``apb_pslverr`` at
       1 without waiting for the core, even during a core reset.
   * - APB access during the state clear
     - The access completes normally.
   * - APB reset during an access
     - As for an APB reset alone. The next access waits until the handshake
       with the ``clk`` side has returned to idle.
