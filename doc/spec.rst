=========================
Kaitaia-SCC Specification
=========================

Design
======

``scc`` is the coherence controller of one memory-side cache slice of a two-die
GPU. The slice holds 256 KB in 256 sets of eight ways, and each line of 128
bytes is made of four 32-byte sectors. The chip has 96 slices on each die, 192
in all, and every slice has its own controller. The controller keeps the tags
and line state of its slice, answers one lookup per cycle from the slice
crossbar, and carries out scoped acquire and release fences while ordinary
traffic continues. The data banks, the miss handling and the slice crossbar are
neighbours, so the block sees only their interfaces. Dirty sectors leave the
slice as AXI4 write bursts to the die fabric.

Hardware does not keep the caches of the two dies coherent. Every request
carries one of four scopes, and a line takes the scope of the request that last
filled or wrote it. A release of a scope writes back every sector that is dirty
under that scope. An acquire of a scope invalidates the lines of that scope that
hold memory of the other die, so that later reads fetch them again.

The block is one flat level with top module ``scc``, built in ASAP7 from
standard cells and ten SRAM macros. No partition is hardened. The ports,
results, registers and cycle conventions are specified in *Kaitaia-SCC
Interface*.

The block is estimated at 50,000 cells. With 48 tracker entries, the top of the
parameter's range, synthesis gives 38,005 cells (run rtl-14-a), and the sign-off accepts at
most 75,000. From the RTL freeze on, the die is 158.4 x 126.6 um (20,055.9 um²),
the outline at which the RTL of the freeze filled 52% of the core (52.12% with
the writeback limit), and the sign-off caps the die area at 20,100 um².

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``scc``
     - top level with the units, the reset synchronizers and the scan ports
   * - ``scc_lookup``
     - arbiter, stages A, T and U, state write history, result to the data banks
   * - ``scc_tag_way`` (8)
     - one tag macro with its comparator and parity check, placed at the macro
       pins
   * - ``scc_walker``
     - summary flops, release and acquire walks, clear of the state macros after
       a core reset
   * - ``scc_tracker``
     - writeback entries, address match, AXI write address and write response
   * - ``scc_wb_data``
     - data-bank reads, SEC-DED check and correction, six-beat staging, AXI
       write data
   * - ``scc_fence``
     - fence port and the per-scope completion counters
   * - ``scc_regs``
     - APB3 slave in ``pclk``, handshake to ``clk``, control, status, error and
       event registers
   * - ``scc_tag_ram``, ``scc_state_ram``
     - wrappers of the two macro types
   * - ``scc_clock_gate``
     - wrapper of the integrated clock-gating cell
   * - ``scc_sync``
     - two-flop synchronizer

The number of writeback entries is the parameter ``TRACKER_ENTRIES``. It may be
set from 16 to 48, and it moves the cell count more than any other choice. Its
default was chosen at the first synthesis (see `Figures from the first runs`_).

Address and stored state
========================

The 40-bit byte address is split as follows. The line address is
``addr[39:7]``.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - field
     - bits
   * - byte in sector
     - ``addr[4:0]``
   * - sector
     - ``addr[6:5]``
   * - set
     - ``addr[14:7]``
   * - tag
     - ``addr[39:15]`` (25 bits)

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - storage
     - macro or cell
     - word
   * - tag, one macro per way (8)
     - ``fakeram7_256x34``, single port, word index is the set
     - parity in bit 33, age in bits 32 to 25, tag in bits 24 to 0
   * - state (2)
     - ``fakeregfile_128x64``, one read and one write port, ``set[0]`` selects
       the macro and ``set[7:1]`` the word
     - eight bits for each way
   * - summary
     - 256 x 4 flops
     - bit (set, scope) is 1 while the set holds a valid line of that scope
       with a nonzero dirty mask

The tag parity bit makes the XOR of all 34 bits of a tag word zero. The age is
taken from an 8-bit fill counter, which holds the number of lines installed by
earlier ops, modulo 256. A FILL that installs a line stores the counter as its
age, and the counter then advances by one. The oldest way of a set is the one
with the largest difference, modulo 256, between the counter as the FILL finds
it and the way's age. Of two ways with equal ages the lower-numbered one counts
as older. Because the counter wraps, a line that has stayed through more than
255 fills of the slice can appear younger than it is. This costs only
replacement quality.

Way ``w`` of a state word occupies bits ``8w+7`` to ``8w``:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - field
     - bits
     - meaning
   * - valid
     - ``8w``
     - the way holds a line
   * - remote
     - ``8w+1``
     - the line holds memory of the other die, set by the fill opcode
   * - dirty
     - ``8w+5`` to ``8w+2``
     - one bit for each sector
   * - scope
     - ``8w+7`` to ``8w+6``
     - scope of the request that last filled or wrote the line

Operations
==========

The crossbar sends one op per request. The opcode encodings are given in
*Kaitaia-SCC Interface*, section Opcodes, and the exact result of each op in
its section Crossbar results.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - op
     - function
   * - READ
     - look up the line and return its way on a hit
   * - WRITE
     - look up the line and, on a hit, mark the sectors of the mask dirty under
       the request's scope
   * - FILL_LOCAL
     - install a line of this die's memory in a way chosen by the block, with
       the mask as its dirty sectors
   * - FILL_REMOTE
     - as FILL_LOCAL, for a line of the other die's memory
   * - reserved
     - no effect, flagged as an error

A WRITE hit on a line that is dirty under another scope first writes back the
old dirty sectors under the old scope. The line then takes the new scope, and
the WRITE's mask becomes its dirty mask. A WRITE hit on a clean line, or on a
line dirty under the same scope, adds the mask to the dirty sectors and sets the
scope.

A line is coherent only under the scope that last wrote or filled it. A partial
WRITE of another scope retags the whole line, so a later acquire of the old
scope leaves the line valid, and its unwritten sectors keep the remote data that
was filled under the old scope. Software must therefore not mix scopes within
one line while it relies on an acquire to refresh a remote copy of that line.

A FILL never replaces a dirty way, because the data banks write the new line as
soon as its way reaches them, which is before a writeback of the old line could
read it. The victim is chosen in this order:

#. the lowest-numbered invalid way that no writeback entry holds,
#. the oldest valid clean way that no writeback entry holds.

A way held by an entry without its response is skipped even when it is invalid
or clean, because the entry reads its data from the banks only when its burst
is sent.

If neither exists, the block allocates a writeback for the oldest dirty way that
no entry holds. That way becomes invalid, and the FILL is answered with retry.
A READ or WRITE of the evicted line then misses, and because the line matches
an entry without its response, it is answered with retry. Writes therefore
cannot dirty the victim again while its writeback is in flight. Once the
response has arrived, the way is invalid and free, and a replay of the FILL
takes it. The data banks keep the old line until the entry has read it, because
a way held by an entry is never a victim. The writeback counts in the epoch of
its scope like any other, and fences skip the invalid way.

A set has at most one such victim writeback at a time. While a way of the set
is invalid and held by an entry without its response, a FILL that finds no
victim is answered with retry and allocates nothing. Without this rule, writes
to the other ways could keep every replay of the FILL busy starting writebacks
of lines that are dirtied again before the replay returns.

An op is answered with retry and changes nothing, apart from the FILL case
above, in these cases:

* it needs a writeback entry and none is free for it (see `Writeback
  tracker`_),
* it would give a second entry to a (set, way) whose entry has no response yet,
* it is a READ or WRITE miss, or a FILL, whose line matches an entry that has
  no response yet.

The neighbour that sent the op replays it. Two writebacks of one line are never
in flight, because AXI orders only the writes of one ID.

A fence is an acquire or a release of one of the four scopes, sent on its own
port. A release of scope *s* writes back every sector that was dirty under *s*
when the fence was accepted. It completes when those writes, and every earlier
writeback of scope *s*, have their responses. It covers every WRITE accepted
before it that is not answered with retry. An acquire of scope *s* invalidates
every valid remote line of scope *s*, and writes back a dirty one first. Ops
accepted after the completion handshake of a fence see its whole effect. Ops
accepted between its acceptance and its completion may or may not see it.

A write response other than OKAY is counted and logged with its address, and
the completion of the fence that waits on that writeback carries an error flag.
Nothing else changes. The line stays as the allocation left it, the data of
that burst is lost, and the write is not repeated.

Lookup pipeline
===============

At most one op enters the pipeline at each edge, from the crossbar or from the
walker, and once accepted an op never stalls. The choice is made one cycle
ahead, in the flop behind ``xbar_req_ready``, so that ``xbar_req_valid`` loads
only that flop and the stage A registers. The crossbar has every slot except
these:

* A slot that the walker takes. The walker is given the next slot when it has
  an op and has waited three slots in a row, or when ``xbar_req_valid`` is 0.
  With a request in every cycle the walker therefore takes one slot in four. A
  slot given to the walker stays empty if the walker has no op left for it.
  The empty slot behind a FILL counts as one the walker has waited, so when the
  walker's turn falls on it the walker is given the slot after it.
* The second slot after a crossbar FILL, which stays empty (hazard rule 2).
* Every slot from the start of a core or power-on reset to the end of the
  state clear.

In the table, edge *k* is the clock edge at which the op is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - stage
     - cycle
     - work
   * - A
     - *k* to *k*\+1
     - The stage A registers hold the op, loaded at edge *k* from the ports or
       from the walker. Its set addresses the eight tag macros and the state
       macro selected by ``set[0]``, which capture it at edge *k*\+1.
   * - T
     - *k*\+1 to *k*\+2
     - Each tag macro's word is compared with the request tag at the macro
       (25-bit equality and parity). The eight stamps are compared in all 28
       pairs, each compare taken relative to the fill counter. The state word
       is merged with the write history. Every tracker entry compares its line
       and its (set, way) with the address of the op. The match vector, tags,
       stamp order, state word and tracker match are registered at edge
       *k*\+2.
   * - U
     - *k*\+2 to *k*\+3
     - The state is merged with the write history again. Hit, way and victim
       are decided, a writeback entry is chosen and retry is decided. At edge
       *k*\+3 the new state is written to the state macro and to the write
       history, a FILL writes its tag macro, and the allocation and the result
       are registered.
   * - out
     - *k*\+3 to *k*\+4
     - ``bank_lk_*`` hold the result, which the data banks sample at edge
       *k*\+4. The summary flops of the set are rewritten at edge *k*\+4 from
       the write history.

Walker ops use the same stages and give no result at the ports.

Hazards
-------

The pipeline reads the stored state in A and writes it in U, so four rules
keep every op's view equal to that of ops executed one at a time in acceptance
order. The pipeline model checks them (see `Protocol models`_).

#. Every state read sees every earlier op's write. An op accepted at edge *k*
   reads the state macro at edge *k*\+1. It cannot see a write made at that
   edge, because a read of the two-port macro at the edge of a write to the
   same word returns the old word, nor a write made at edge *k*\+2. One
   write-history register holds the state word written at the last edge, with
   its set. T takes it in place of the macro word when the sets match, which
   covers the write made at the edge of the read, and U takes it again when
   the sets match, which covers the write of the op just ahead.
#. A FILL accepted at edge *k* writes the tag word of its victim at edge
   *k*\+3. An op accepted at edge *k*\+2 would read the tag macros at that
   same edge, and if it were in another set, its own tag in the written way
   could not be obtained. That slot therefore stays empty for every
   crossbar FILL, whatever its result. ``xbar_req_ready`` is 0 at edge *k*\+2
   and the walker is not given the slot either. The op accepted at edge
   *k*\+1 read the tags before the write. If it is in the FILL's set, it takes
   the filled way's tag, stamp and match from the FILL, and the parity of that
   way is not checked. Its stamp order also allows for the step of the fill
   counter, whatever its set.
#. The tracker match in T sees only entries written before T. An allocation is
   registered at the end of U and written into its entry at the next edge, so
   T also compares with the allocation register, and U compares with the
   allocation of the op just ahead. For that one the line match uses the op's
   own tag compare on the allocated way, since the op read that way.
#. A way whose writeback entry has no response yet is never chosen as a fill
   victim and gets no second entry.

The summary bits of a set are rewritten one cycle after U from the state word
in the write history, so they are exact one cycle after every op.

Walker and fences
=================

One fence is handled at a time. ``fence_req_ready`` stays low from the
acceptance of a fence to its completion handshake. The fence port registers its
request at the pins, and a fence accepted at edge *k* starts the walker at edge
*k*\+2.

A release of scope *s* waits five cycles and then, at edge *k*\+7, takes a
snapshot of the summary column of *s*. Because the summary flops follow the
state writes by one cycle, the snapshot holds the effect of every op accepted
up to edge *k*\+2, which includes every op accepted before the fence. The walk
then visits the marked sets in ascending order. An acquire of scope *s* takes
no snapshot and visits all 256 sets in ascending order from edge *k*\+2. Its
ops enter the pipeline behind every op accepted before the fence, so the hazard
rules give them the effect of those ops.

The first op of the walk in a set finds the ways that match the fence. For a
release these are the valid ways dirty under *s*, and for an acquire the valid
remote ways of scope *s*. The op writes back the lowest-numbered dirty one that
no entry holds and records the other dirty ones. A release leaves the written
back way valid and clean. An acquire invalidates every clean matching way in
the same op, and leaves the written back way clean and invalid in the state
write that allocates its entry. Sets with recorded ways wait in a queue of
eight, which is served ahead of new visits, and each later op for the set
writes back one recorded way in the same manner. Such an op handles a recorded
way as follows:

* A way that no longer matches the fence (no longer dirty under *s* for a
  release, no longer valid, remote and of scope *s* for an acquire) is dropped.
* A way whose (set, way) still has an entry without its response is left
  recorded and visited again. This is not a refusal for want of an entry.
* A way for which no entry is free to the walker (see `Writeback tracker`_) is
  left recorded and visited again, and the op counts as refused for want of an
  entry.

The walk ends, with ``walk_done``, when no set is left to visit, no recorded
way waits and every walker op has left U.

Each scope has two counters of writebacks allocated and not yet answered, one
for each epoch. Every tracker entry records the epoch of its scope as it stands
when the entry is allocated in U. The epoch of the fence's scope flips at the
edge that ends the cycle of ``walk_done``, and new allocations of the scope then
go to the other epoch. The old epoch's counter is first tested one cycle after
the flip, because an op that was in U with ``walk_done`` still took the old
epoch, and its allocation reaches the counter one edge later. The completion is
presented from the edge after the counter is seen at zero. Traffic after the
fence therefore cannot hold it open, and a fence waits at most for its walk
plus one fabric round trip.

Each scope and epoch also has an error flag. It is set by an error response to
a writeback of that epoch and by a beat of that epoch with an uncorrectable ECC
error. The completion carries the flag of the old epoch. The flag is cleared
when its epoch becomes the current one again, at the walk end of a later fence
of the scope, so each error is reported by exactly one fence.

After a core reset the walker clears both state macros, 128 words each and both
macros in parallel, and zeroes the summary flops two sets at a time. The
crossbar and fence ports accept nothing until the clear ends.

Writeback tracker
=================

An entry holds one line, with its address, set, way, dirty mask, scope, epoch
and progress. Its index is the AXI ID. An entry issues one INCR burst of 32-byte
beats from the first to the last dirty sector of its mask. Clean sectors inside
the burst are not read from the data banks and are sent with WSTRB low. The
write address is sent on allocation. The AW output register holds one address,
and entries wait for it in allocation order. A burst is handed to the
writeback data path when its address is loaded into the AW register, so its
data may start once the address is presented, and never before. The block does
not wait for ``axi_awready`` before it raises ``axi_wvalid``, nor for
``axi_wready`` before it raises ``axi_awvalid``. W beats follow the order of
the addresses.

An entry is free again when its response arrives. With the allocation
registered at edge *a*, the steps to the next allocation of the same entry are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - step
   * - *a*
     - allocation registered at the end of U
   * - *a*\+1
     - write address presented
   * - *a*\+2
     - write address handshake, when ``axi_awready`` is 1
   * - *a*\+122
     - write response handshake, 120 cycles after the address handshake, and
       the response registered
   * - *a*\+123
     - the free entry, the entries in use and the limit terms (see `Writeback
       limit`_) registered without the entry
   * - *a*\+124
     - allocation of the entry by the op that was in U in the cycle before

An entry is therefore reused 124 cycles after its allocation when an op that
needs it is in U at edge *a*\+123. A walk that waits for entries without
crossbar traffic has one of its ops in U in nearly every cycle, because its
refused ops come back through its queue.

Crossbar ops and walker ops share the free entries under one reservation, first
refused first served. A crossbar op needs an entry for a WRITE that changes the
scope of a dirty line and for a FILL that must write back a dirty way, and a
walker op needs one for a way that it writes back. A side is refused when one
of its ops needs an entry and finds none that it may use. The first side to be
refused holds the reservation, and ops of the other side may then allocate only
while at least two entries are free. The walker's hold ends when a walker op is
given an entry or has nothing left to write back. The crossbar's hold ends when
a crossbar op is given an entry, or, from release 1.2 on, when the line whose
refusal it waits for completes without one:

* Only a FILL whose victim must be written back and a WRITE that changes the
  scope of a dirty line can be refused for want of an entry. Every such
  refusal of a crossbar op loads a record of its line, the set and the low
  nine bits of the tag, whoever holds the reservation at the time. A hold
  passed to the crossbar therefore carries the line of the last crossbar op
  refused during the walker's hold.
* The hold ends when a crossbar FILL or WRITE whose set and low nine tag bits
  equal the record passes U, needs no entry and is not answered with retry.
  Examples are a replayed FILL that finds a clean way and a replayed WRITE
  that finds the line clean or gone. An op answered with retry for another
  reason, such as a busy way or a pending line, neither ends the hold nor
  loads the record.
* While the walker holds the reservation, such an op clears the crossbar's
  claim to it in the same way as a crossbar op given an entry, so the
  reservation does not pass to the crossbar for a line that needs no entry.

If the other side was refused during the hold and has not been served since,
the reservation passes to it, however the hold ended. A crossbar op that still
needs an entry later is refused again, and takes the reservation or waits for
it. A different line that shares the set and the nine tag bits with the record
can end the hold early. Its refused op then waits for the reservation, which
is the rule's known limit. Release 1.1 ends the crossbar's hold only when a
crossbar op is given an entry. A hold whose op came back needing none then lasts
until some later crossbar op is given an entry, and keeps one entry from the
walker until then. Under a limit of 2 the walker could then allocate only from
an empty tracker, so from release 1.2 on such a hold ends. A free entry goes to an op as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reservation
     - crossbar op
     - walker op
   * - none
     - any free entry
     - any free entry
   * - held by the crossbar
     - any free entry
     - only while at least two are free
   * - held by the walker
     - only while at least two are free
     - any free entry

Without the crossbar half a crossbar op could be refused for as long as a
release runs. Without the walker half crossbar evictions could take every freed
entry and hold a release walk open indefinitely. Both halves read the free
entries as limited in `Writeback limit`_.

Writeback limit
---------------

Release 1.2 caps the entries in use with the field WB_LIMIT of CTRL, so that
the slices of a die can share the fabric's write buffers. Software sets it
before traffic or changes it while traffic runs. Release 1.1 has no such
field, and behaves as the later releases with WB_LIMIT at 0, its reset value.
Release 1.2 added the field as a functional ECO (see `Writeback limit ECO`_),
and from release 1.3 on it is part of the RTL. The rules that differ from
release 1.1 are marked. The effective limit *L* follows from the
field:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - WB_LIMIT
     - *L*
   * - 0
     - 48, no limit beyond the tracker's own size
   * - 1
     - 2
   * - 2 to 48
     - the field
   * - 49 to 63
     - 48

A field of 1 acts as 2 because the reservation needs two entries to serve
both sides. An *L* at or above ``TRACKER_ENTRIES`` sets no limit.

An entry is in use from the edge that registers its allocation at the end of U
to the edge after the one that registers its response. An op in U may allocate
an entry only while fewer than *L* entries are in use, counting the allocation
of the op one stage ahead in U. The reservation reads the free count as the
smaller of the physical free entries and *L* less the entries in use, and as 0
when the entries in use reach *L* or exceed it, so "at least two free" also
needs two entries below the limit. A refusal by the limit is a refusal for want
of an entry and follows the reservation like any other. A crossbar op is
answered with retry, and a walker op leaves its way recorded and comes back to
it. The pipeline never stalls for the limit.

Lowering *L* below the entries in use frees nothing early. Those entries
finish as usual, and no op allocates until fewer than *L* are in use.
STATUS.TRACKER_USED keeps reporting the entries in use, which may exceed *L*
for that time.

Each cycle the tracker registers three terms from the number *n* of entries
that will be in use at the next edge, without the op now in U: *n* < *L*,
*n* + 1 < *L* and *n* + 2 < *L*. In the next cycle the allocation flop of the
op ahead selects between them. "One below the limit" is *n* + 1 < *L* if the
op ahead allocated and *n* < *L* otherwise, and "two below the limit" is
*n* + 2 < *L* or *n* + 1 < *L* in the same way. The tracker ANDs them into its
free and two-free outputs, and the reservation reads those outputs as before.
STATUS.TRACKER_USED is the count of entries allocated and not yet freed by a
registered response, without the allocation of the op ahead.

A write to CTRL binds as follows. Let edge *E* be the ``clk`` edge at which the
CTRL register loads it. The terms registered at edge *E*\+1 are the first that
use the new *L*, so every op in U in a cycle that begins at edge *E*\+1 or
later obeys the new limit, and an op in U in the cycle from edge *E* to edge
*E*\+1 may obey either. An op accepted at edge *E*\-1 or later therefore obeys
the new limit, one accepted at edge *E*\-2 either, and one accepted before
obeys the old limit. Once an op has obeyed the new limit, every later op obeys
it until the next write. Seen from the APB port, the request to ``clk`` rises
at the second ``pclk`` edge after the edge that samples the write's setup
phase, or later while the acknowledge of the previous access is still up. CTRL
loads at the third or fourth ``clk`` edge after the request rises, or after a
core drain and core reset that hold the access back (see `Register file`_).
``apb_pready`` is sampled at 1 no earlier than the fourth ``pclk`` edge after
edge *E*. Every op in U before the setup phase of the write therefore obeys the
old limit, and every op in U after the write has completed obeys the new one.
A read of CTRL after the write returns the new value.

Writeback data path
===================

For each burst, in address order, the data path issues one beat per sector
from the first to the last sector of the burst, at most one a cycle, and only
while one of its six beat slots is free. The sector reads and W beats of a
burst may start once its address is presented, before the address handshake
(see `Writeback tracker`_). A dirty sector is read from the data banks on
``bank_wb_*`` and returns at the pins two cycles after the command, without
backpressure. A clean sector inside the burst takes a slot and a beat
but is not read. The data is read when the burst is sent and not at allocation,
so a writeback may carry data written to the line after its entry was
allocated. Each 288-bit return is four (72,64) SEC-DED words, whose code is
given in *Kaitaia-SCC Interface*, section SEC-DED code. A single-bit error is
corrected and counted. A double-bit error sends that beat with WSTRB low, logs
its address and sets the error flag of the beat's scope and epoch.

A slot is taken when the read command is registered and freed at the W
handshake of its beat. The six slots are the flops that can hold a beat: the
return register at the east edge, four staging entries and the W output
register. The SEC-DED check and correction take one cycle, between the return
register and the W register or a staging entry. The beat is checked,
corrected and strobed under the value that CTRL.ECC_EN holds in the cycle
before it moves out of the return register. That move is three edges after its
read command unless the W channel holds every other slot. The credit of a freed
slot is registered, so one slot takes six cycles from one command to the next:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 1
     - read command registered on ``bank_wb_*``, slot taken
   * - 2 and 3
     - the data banks read the sector
   * - 4
     - return registered at the east edge
   * - 5
     - checked and corrected beat in the W output register, handshake when
       ``axi_wready`` is high
   * - 6
     - credit of the freed slot registered, next command may take it

Six slots sustain one beat per cycle. A cycle in which the fabric holds
``axi_wready`` low keeps the slots one cycle longer, so the reads pause until
the fabric takes beats again, and no return is lost.

Register file
=============

The APB3 slave runs in ``pclk``. It carries each access to ``clk`` by a
four-phase request and acknowledge handshake through ``scc_sync``, and the
register access itself happens in ``clk``. Address, write data and direction
stay in ``pclk`` flops while the request is high, and the read data stays in
``clk`` flops while the acknowledge is high, so only the two handshake bits are
synchronized. The registers hold the control bits, the status, the error flags
and log, and the event counters. Their map is given in *Kaitaia-SCC Interface*,
section Registers.

A write takes effect whole or not at all, also when an APB reset arrives during
it. The ``clk`` side writes every field of a register at one edge from the
held index, direction and data. Those ``pclk`` flops have no reset, and an
access loads them only while the APB side has no access pending. The ``clk``
side carries out or replays an access only while the APB domain is out of
reset, as the end of the APB reset reaches it through a two-flop ``scc_sync``.
An APB reset is asserted at once by ``presetn``, so the ``clk`` side may still
carry out the write at the next two ``clk`` edges, from the held flops. The
request is cleared at the next ``pclk`` edge, and the next access can load the
held flops no sooner than the ``pclk`` edge after it, 10 ns later. A CTRL write
therefore never sets some of its fields and not the others. The held data holds
bits 4 to 0 and 13 to 8 of the write data. This rests on three conditions of the system: ``clk``
runs whenever an APB reset is applied, an APB reset lasts at least one ``pclk``
cycle, and at power-on both resets are asserted together.

The ``pclk`` side holds the request until the edge at which the access
completes on the APB port. A core reset leaves the acknowledge on the ``clk``
side as it is, so an access is carried out once for each request. A write
whose request and acknowledge are still up in the last cycle of the core reset
is applied again in the first cycle after the core flops leave reset, because
the reset has undone it, and CTRL then holds the written value whole. A write that completed on the APB port before the drain began
leaves CTRL at its reset value. One that completes during the drain or while
the core flops are in reset leaves either value. One that completes after they
have left reset leaves the written value. Counter clears and W1C writes are
applied again in the same way. A read is carried out once. One carried out
before the reset returns the value it read then, for example a counter's value
before the reset cleared it, and every read returns one register value, never
a mixture.

The ``pclk`` side decodes the address. An access to an address outside the map
is answered by the ``pclk`` side alone with PSLVERR, without a handshake to
``clk`` and therefore even during a core reset. An access to a mapped register
is carried out in ``clk`` only while no core drain or core reset runs. One that
arrives during either waits with ``apb_pready`` low and completes on the
registers as they are after the core flops have left reset. The state clear does
not hold accesses back.

Throughput
==========

The lookup pipeline accepts up to one op per cycle and never stalls, so 4,096
READ and WRITE hits sent back to back are accepted in 4,095 cycles from the
first to the last. Each crossbar FILL leaves one slot empty (hazard rule 2), so
a stream in which every fifth op is a FILL is accepted at five ops in six
cycles. While a walk has work the walker takes one slot in four under a full
request load, and every slot after a cycle without a request.

The drain rate of a release is set by the tracker. The entries allowed, *N*,
are ``TRACKER_ENTRIES``, or from release 1.2 on the effective limit *L* of
`Writeback limit`_ where it is smaller. Each entry carries at most four beats
and is reused 124 cycles after its allocation (see `Writeback tracker`_), so the
rate is 4\ *N* / 124 beats per cycle, up to the limit of one beat per cycle set
by the W channel, which *N* = 31 reaches. A fully dirty slice holds 8,192 dirty
sectors, 2,048 bursts of four beats. A release of it needs about 23 cycles from
its acceptance to its first beat, most of them for the snapshot wait and the
pipeline, and at most one round trip after its last beat.

Below 31 entries allowed the release runs in rounds of *N* allocations, one a
cycle, and takes *R* = 2,048 / *N* rounds, rounded up. Its first allocation is
registered about 11 cycles after the fence is accepted, the first allocation of
each later round 124 cycles after that of the round before, and the other
allocations of the last round follow one a cycle. The last response comes 122
cycles after the last allocation, and the completion is presented about 4
cycles later. The release thus takes about 11 + (*R* - 1) x 124 + (*m* - 1) +
126 cycles, where *m* is the number of allocations in the last round. From 31
entries on it takes at most about 8,192 + 23 + 121 = 8,336 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - entries allowed
     - beats in flight
     - beats per cycle
     - release of a fully dirty slice
   * - 2 (WB_LIMIT 1 or 2)
     - 8
     - 0.065
     - about 127,000 cycles
   * - 8
     - 32
     - 0.26
     - about 31,800 cycles
   * - 16
     - 64
     - 0.52
     - about 15,900 cycles
   * - 24
     - 96
     - 0.77
     - about 10,700 cycles
   * - 32
     - 128
     - 1 (W channel)
     - at most about 8,340 cycles
   * - 48 (WB_LIMIT 0 and 48 entries)
     - 192
     - 1 (W channel)
     - at most about 8,340 cycles

The workload goal of 8,600 cycles therefore needs 31 entries or more. With 30
the rate is 120 / 124 = 0.97, and the release takes 69 rounds, about 11 + 68 x
124 + 7 + 126 = 8,576 cycles, too close to the goal to rely on. With the
crossbar sending a request in every cycle the walker still has one slot in
four, and one op per four cycles writes back four sectors, so a release keeps
one beat per cycle under full lookup load as long as the crossbar's own
writebacks leave it entries.

With 48 entries and WB_LIMIT at 16, the release of a fully dirty slice takes
128 rounds of 16 allocations, about 11 + 127 x 124 + 15 + 126 = 15,900 cycles.
The workload run reports it as ``release_limit16_cycles`` (15,934 cycles), and
its other figures with WB_LIMIT at 0, as in release 1.1.

An acquire with no lookups competing gets every slot from edge *k*\+4 after its
acceptance at edge *k*. Its 256 ops, the depth of the pipeline, the walk end
and the epoch step bring its completion to about 267 cycles after acceptance
when no remote line is dirty. With a request in every cycle the walker has one
slot in four, and the same acquire takes about 1,035 cycles.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - clock
     - source
     - function mode
     - shift mode
   * - ``clk``
     - port ``clk``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C
     - 10 ns
   * - ``pclk``
     - port ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 100 MHz. Hold is checked at the fast
corner as well.

Each domain has its own active-low reset port, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``, and the core also has the power-on reset ``por_n``.
Each raw reset enters a two-flop ``scc_sync`` of its own domain, and every
other flop is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The two flops of the ``por_n`` synchronizer and the two of
the ``presetn`` synchronizer are the exception. Each reset clears its own pair
asynchronously, so that it acts before the first edge of its clock. They are not
scan flops and are not needed in shift mode. The state macros are not reset, which is why the walker clears
them. With ``scan_mode`` at 1 the reset ports bypass the synchronizer outputs,
so that the tester controls reset directly.

The reset ports are asynchronous. In ``func`` their paths are bounded by one core period and have
no hold or removal check. In ``shift`` the tester holds them inactive, and the mode holds them at 1
by case analysis, as it holds ``scan_en`` and ``scan_mode``.

Core reset
----------

A core reset starts with a drain, because the fabric is not reset with the
block. A reset that cleared the tracker in the middle of a burst would leave the
fabric waiting for beats that never come and would later deliver stale
responses. The drain is latched when the synchronized reset is first seen, and
from then on the drain, the core reset and the state clear always run to their
end, even if ``rst_n`` rises again before the drain has ended. The steps are:

#. ``xbar_req_ready`` and ``fence_req_ready`` fall and stay low. The ops in the
   pipeline that have not yet passed U are dropped, so they give no result on
   ``bank_lk_*`` and change nothing.
#. No new write address is loaded, although an address already presented stays
   valid until it is accepted. Entries whose address has not been presented are
   dropped. No new data-bank read is issued.
#. Every burst whose address has been presented completes its W beats. Beats
   already read carry their data and the others go with WSTRB low. Every
   response is taken.
#. The drain ends when the tracker is idle, with no address presented and no
   response outstanding, and the data path is idle, with no burst in progress
   or waiting and no slot in use. It also ends when its timeout counter reaches
   1,024, where the counter holds. The handshakes on the write address, write
   data and write response channels are registered, and the counter is cleared
   at the edge after each of them and in every cycle in which neither the
   synchronized reset is asserted nor the drain runs. It counts every other
   cycle. With *h* the edge of the last handshake, the timeout ends a drain only
   if no handshake comes at edges *h*\+1 to *h*\+1,024, and the core flops
   then enter reset at edge *h*\+1,026 at the earliest.
#. At the next edge the core flops enter reset and ``axi_bready`` falls. They
   stay in reset while the synchronized reset is asserted, and for one cycle at
   least, and ``axi_bready`` rises as they leave it.
#. The walker clears the state macros and the summary flops, which takes 128
   cycles, and the ports then open.

A drain normally ends well before the timeout. At most four beats per entry
remain, 192 with 48 entries, and they leave at one per cycle. The last response
comes 120 cycles after the last address, so against a fabric that takes a beat
in every cycle a drain takes at most about 320 cycles. A slow but live fabric
makes the drain longer, and the drain still completes every burst whose address
was presented and takes every response, however slowly the fabric takes them.
The timeout ends only a drain against a fabric that has made no progress for
the length of the timeout, so a core reset always ends. A drain ended in this
way may leave the fabric inside a burst, with an address or beats cut, and
responses that arrive later are ignored. Only a reset of the fabric together
with ``por_n`` brings the two back in step. ``rst_n`` need only be low long
enough for the synchronizer to see it, as given in *Kaitaia-SCC Integration
Notes*, section Clocks and resets.

A core reset relies on flops that hold a known state and on a fabric that
completes the bursts it has seen. Neither holds at power-on or after a reset of
the fabric, which therefore use the power-on reset. A power-on reset asserted
during a drain ends the drain at once.

A fence in progress is lost. Its completion may or may not be handshaken during
the drain and at the first edge at which ``axi_bready`` is 0, and is not
presented later. APB accesses to mapped registers wait through the drain and
the core reset, as described in `Register file`_.

The clear leaves all 2,048 ways invalid, clean, local and of scope 0. The tag
macros are not written, and their stale words are ignored because every way is
invalid. The core reset also empties the tracker, zeroes the fill counter, the
completion counters, their error flags and the epochs, and returns every
register to its reset value. The slice's dirty data is lost, so a chip that
needs it releases every scope first.

Power-on reset
--------------

The power-on reset puts every core flop into reset at once, without a drain.
The system asserts ``por_n`` at power-on and whenever the fabric itself is
reset. While the synchronized power-on reset is asserted:

* ``axi_awvalid`` and ``axi_wvalid`` are 0, as AXI requires of a master in
  reset, and so are ``xbar_req_ready``, ``fence_req_ready`` and
  ``axi_bready``. These five outputs are gated by the synchronizer output,
  which ``por_n`` clears asynchronously, so they are 0 from the moment
  ``por_n`` falls, before any clock edge and whatever the flops behind them
  hold.
* The core-reset flop is set at every edge, and every core flop that has a
  reset is held in it: tracker, drain control and its timeout counter,
  pipeline, walker, fence unit, data path and core registers. Flops without a
  reset hold only data that is used under a valid flag.

The first edge after ``por_n`` falls may sample the synchronizer output while
it changes, so the core-reset flop is certain to be set at the second edge, and
the core flops are reset at the third. Every control output is known from then
on. When ``por_n`` rises, the synchronized power-on reset is released two edges
later. The core reset then follows ``rst_n`` as after a drain that ended at
once. It ends at the next edge if ``rst_n`` is high, and otherwise when
``rst_n`` has risen and been synchronized. The walker then clears the state
macros, and the ports open. If ``por_n`` and ``rst_n`` are both asserted,
``por_n`` wins. ``presetn`` and the ``pclk`` domain are independent of
``por_n``. At power-on the ``pclk`` flops hold random values until the first
``pclk`` edge with ``presetn`` low, which can come after the core has left the
power-on reset. The ``clk`` side therefore carries out no register access until
the APB reset has ended, and a random request on the ``pclk`` side is never
acted on.

The four-state simulation starts with every flop and macro word unknown and
``por_n``, ``rst_n`` and ``presetn`` asserted from time 0. It checks that the
five gated outputs are 0 while ``por_n`` is low, that no control output is
unknown from the rise of ``por_n`` (from the rise of ``presetn`` for the APB
outputs), and that a READ is accepted and answered as a miss when
``xbar_req_ready`` first rises, 132 cycles after ``por_n`` rises with
``rst_n`` released at the same time.

APB reset
---------

A reset of the APB domain alone ends any access in flight. ``apb_pready`` stays
low and the APB side forgets the access, and a write in flight may or may not
take effect. If it does, it takes effect whole (see `Register file`_). The core
registers keep their values and traffic continues. Before it starts the next
access, the APB side waits until the handshake with the ``clk`` side has
returned to idle. The ``clk`` side carries out no access from two ``clk`` edges
after ``presetn`` falls until two ``clk`` edges after the APB reset has ended.

Timing budgets
==============

The core clock period is 1,111 ps, with 30 ps of setup uncertainty, 10 ps of
hold uncertainty and up to 80 ps of skew. Setup is analysed at SS with 5% OCV.

Tag stage
---------

The tag stage runs from the clock pin of a tag macro to the registered match
vector, in one cycle. Its budget is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - 30
   * - macro clock to output at SS (218 ps typical view with a 10% derate)
     - 240
   * - setup of the match register
     - about 35
   * - clock skew between the macro pin and the register
     - up to 80
   * - left before OCV
     - 726
   * - 5% OCV on about 1.1 ns of clock, macro and logic path
     - about 55
   * - left for the stage
     - about 670

The remaining 670 ps hold the wire from the macro pins to the comparator, the
25-bit equality, the parity check over the 34 bits of the word, and the match
register input. The figure rests on the macro's typical-only timing model, so it
is an estimate. The comparator sits at the macro pins, so only the eight match
bits travel to the hit register in U. The stamps leave the macros unregistered
for their comparison in T, so the path from each macro through the pairwise
stamp compare to the U registers shares this budget. The kit update bans XOR2xp5
and XNOR2xp5, the smallest cells of the equality and parity trees, so the
design keeps slack in this stage for their larger replacements.

U stage
-------

U is the deepest stage. Its hardest endpoint is the write enable of a tag macro
for a FILL, whose setup at the macro is 50 ps in the typical view and 55 ps with
the same 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - 30
   * - clock skew
     - up to 80
   * - macro write setup at SS
     - 55
   * - left before OCV
     - 946
   * - 5% OCV on about 950 ps of path
     - about 47
   * - left for the launching flop, logic and wire
     - about 900
   * - added after the allocation decision by the writeback limit (release
       1.2)
     - 0

A FILL's victim choice with all ways valid needs the stamp comparison over
eight ways, the merged state of the victim, the entry check and the tag write
enable. Done wholly in U it came to about 895 ps, which leaves no margin. The
stamps of all 28 pairs of ways are therefore compared in T and registered, so
that U only picks the oldest way from the registered order, corrected for a line
installed by the op just ahead. The test for an invalid way held by an entry, which
stops a second victim writeback in a set, uses the same registered state and
tracker match as the test for a free invalid way, in parallel with it, and
gates only the allocation and the state write, not the tag write enable. Flop endpoints in U, such as the result and
allocation registers, have about 20 ps more than the macro endpoints. This
budget also rests on the typical-only macro model and is an estimate.

The writeback limit leaves the stage's depth as it is. Its terms
are registered in the tracker, and the allocation flop of the op ahead selects
between them, so the tracker's free and two-free outputs gain one AND gate fed
by flops. Those outputs start at the clock edge and meet the reservation test
ahead of the allocation decision, beside the much later tag match and merged
state. The record of the crossbar's hold is compared in U with the op's set and
tag registers, beside the allocation logic. After the decision, a refusal for
want of an entry drives only the record's load enable and one AND-OR into the
reservation flops, which are flop endpoints. The stage from the U registers
(DR-10) reads +27.1 ps at SS on release 1.4's handed-off database (run
release-1.4, ``scripts/review_paths.tcl``).

Tracker match
-------------

The request address fans out to every tracker entry in T. It starts from the
T-stage address registers, and the stage has a full cycle from flop to flop for
the fanout, the 33-bit line compare, the (set, way) compare and the OR over all
entries.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. Every
input is registered at the block edge, and every output comes from a flop,
through at most one small gate for the ready outputs and for ``axi_awvalid``
and ``axi_wvalid``, which the power-on reset gates. ``xbar_req_ready`` is its
flop ANDed with the drain state and the power-on reset, and ``xbar_req_valid``
reaches only the input of that flop and the stage A registers. The time left inside the
block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - interface
     - edge
     - budget outside
     - left inside
   * - crossbar
     - west
     - 500 ps
     - 581 ps
   * - data banks
     - east
     - 390 ps
     - 691 ps
   * - fabric
     - north
     - 610 ps
     - 471 ps
   * - fence
     - south
     - 550 ps
     - 531 ps
   * - APB and test
     - south
     - 40% of 10 ns
     - 5,970 ps

The ready inputs ``axi_awready``, ``axi_wready`` and ``fence_done_ready`` are
not registered. Each is used in its own cycle to load its channel's output
register and, for ``axi_wready``, to free a staging slot, because a registered
ready cannot keep a valid and ready channel at one transfer per cycle. After
setup and OCV about 400 ps remain from the north pins to the logic that takes
the ready. ``axi_wready`` loads the W data register through its clock gate
rather than at its 256 data flops, and otherwise reaches only the staging
pointers and slot gates, the slot count and the W valid and last flops. One
strobe flop drives all 32 ``axi_wstrb`` pins. ``axi_awready`` reaches the
clock gate of the AW register, its valid flop and the queue pointers in the
same way. The W and AW output registers therefore stand next to the north pins,
and the fence completion register next to the south pins.

Floorplan
=========

The outline is a rectangle with an aspect ratio of 1.25, long edges north and
south. Its core is set in by 4.32 um on every side. The ten macros cover
3,562 um² (eight tag macros of 8.93 x 42.0 um and two state macros of 8.36 x
33.6 um), which is more than a third of the area that they and the cells take.
The plan sized a core of 170 x 136 um for 50,000 cells at an average of
0.17 um². The synthesized design is smaller. Releases 1.0 to 1.2 sized the core
from the synthesized netlist, so that the macros and the standard cells filled
52% of it at the start of placement, which gave a die of 158.382 x 126.630 um
with a core of 149.742 x 117.990 um. From release 1.3 the floorplan keeps that
outline as 2,773 sites by 437 rows, whatever the synthesis gives; release 1.4
fills 52.15% of it at the floorplan.
The outline and utilization of the first runs are given in `Figures from the
first runs`_. The pin table below still uses the planned outline, and the
grid's figures the built one.

The eight tag macros form four mirrored pairs. Ways 2p and 2p+1 form pair p, and
the even way is turned MY, so that both pin edges face a shared channel holding
the two comparators. Pairs 0 and 1 form the north row of a 2 x 2 array and pairs
2 and 3 the south row, with the A and T stage registers in the cross-shaped
channel between the four pairs. The array stands on the south edge of the core,
west of the centre, because it takes about 85% of the core's height. The band
above it holds the tracker under the AW and B pins, and a band west of it keeps
the crossbar's edge registers. The two state macros stand east of the array with
their pins facing it, bank 1 (odd sets) one channel above the core's south edge
and bank 0 one channel above that, which brings the gap between them level with
the cross channel. The channel between the array and the banks holds the U
stage, the walker and the summary flops. The writeback data path fills the
north-east corner, between the return pins on the upper east edge and the W pins
on the eastern half of the north edge, so the 288-bit returns never cross the
block. Lookup results leave from the lower east edge. The fence, APB, clock and
reset pins are on the south edge east of the array, below the fence unit and the
register file, and the scan pins are on the south edge below their chains.

Macro origins lie on a 0.432 um grid in x and a 2.16 um grid in y, so that every
macro pin lands on a routing track.

Channels between macros are at least 10 um wide, for pin access and buffers.
Macros sit on the core edge or far enough from it for tapped rows.

Pins
----

Pins use M4 on the east and west edges and M5 on the north and south edges,
both on a 48 nm track pitch. The densest group, the returns, needs one pin every
0.235 um, almost five tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 32 9 9 16 24

   * - edge
     - group
     - ports
     - pins
     - length
     - pitch needed
   * - west
     - crossbar
     - 6
     - 51
     - 136 um
     - 2.7 um
   * - east
     - read returns, upper half
     - 2
     - 289
     - 68 um
     - 0.235 um
   * - east
     - lookup results and read commands, lower half
     - 9
     - 28
     - 68 um
     - 2.4 um
   * - north
     - W channel, eastern half
     - 5
     - 291
     - 85 um
     - 0.29 um
   * - north
     - AW and B channels, western half
     - 13
     - 78
     - 85 um
     - 1.1 um
   * - south
     - fence, APB, test, clocks and resets
     - 25
     - 122
     - 170 um
     - 1.4 um
   * - all
     -
     - 60
     - 859
     -
     -

Clock tree
==========

One tree from the ``clk`` pin reaches every ``clk`` flop and the clock pins of
the ten macros. A tag macro has one clock pin and a state macro two (read and
write), twelve in all. Insertion delay must be at most 350 ps and skew at most
80 ps, macro pins included, and a project script measures both. Each macro
clock pin loads 25 fF in the typical model, as much as about 54 flop clock pins,
so every macro gets its own leaf buffer. The macros stand together in the west
half and the centre, which keeps their branches short.

The tree builder balances gated branches against free ones only coarsely. It
left the walker summary and counter groups about 90 ps ahead of the latest
tracker entries, whose gated leaves are long. After the tree is built, each leaf
net whose earliest sink lies more than 65 ps ahead of the latest sink at SS gets
a buffer ahead of its driver, in up to three rounds. The remaining 15 ps of the
skew limit is kept for the routed wires. The repair stage on the routed
database moves no cell and changes no wire: where the extracted skew is over
76 ps, tree cells whose sinks all lie more than 74 ps ahead of the latest take
the slower (LVT) flavour of the same buffer. Cells of the paths that miss setup
take the faster (SLVT) flavour, and then, round by round, cells of the paths
still under 5 ps of setup slack. Any endpoint left under 5 ps is listed with
its slack and whether a cell on its path could still be swapped. The stage
lists the swaps from an extracted session and makes them in a session of its
own on the routed database, because extraction drops the router's patches.

The tree builder stops a gated branch at 15 sinks a leaf wherever they stand.
Each tracker entry's 43 registers spread over about 110 x 80 um, so its leaves
would reach registers up to 110 um apart, with a clock slew at TT over the 60 ps
that sign-off allows. Before the tree is built, a clock gate whose registers span
more than 30 um (half-perimeter) is therefore cloned, into at most eight gates
that each drive a compact group. The released layout has 316 clones of 81 gates,
and its clock slew at TT is 27.2 ps.

Clock gates come from ``scc_clock_gate`` and drive groups of 16 or more flops
with a common enable (tracker entries, staging slots, summary groups and
registers). They are placed at the leaves and count within the insertion limit.
``pclk`` has its own small tree for the APB side near the south edge.

Power grid
==========

The grid has rails on M1 and M2 under the cell rows, straps on M5, M6 and M7,
straps over the macros that reach their M4 power pins, and meshes on M8 and M9.
Signals route on M2 to M7. Every via between straps lies inside the two straps
that it joins, so no via has a pad of its own on M6 or M7 and every array holds
several cuts within the kit's 640 nm maximum width of both layers (M6.W.2,
M7.W.2).

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width
     - pitch (each rail)
     - role
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
     - cell supply
   * - M5
     - VDD and VSS pairs, 0.072 um apart
     - 0.12 um
     - 2.7 um
     - takes the rails up through stacked vias at every crossing
   * - M5 over the macros
     - pairs
     - 0.792 um
     - 2.16 um
     - takes the macros' M4 supply stripes up to M6
   * - M6
     - pairs, 0.096 um apart
     - 0.288 um
     - 5.4 um
     - joins the M5 straps across the rows
   * - M7
     - pairs over every other M5 pair, 0.072 um apart
     - 0.288 um
     - 5.4 um
     - takes M6 up to M8
   * - M8
     - VDD and VSS in turn, 1.1 um apart
     - 1.6 um
     - 5.4 um
     - spreads the current east and west
   * - M9
     - 12 straps a bump pitch, six for each rail around its bump column
     - 2.0 um
     - 6 in 50 um
     - spreads the current north and south and carries the bumps

.. list-table:: Vias of each rail
   :header-rows: 1

   * - layers
     - where
     - cuts a crossing
     - crossings (VSS)
   * - M2 to M5
     - each rail under each M5 strap
     - 3, 2 and 2 (V2, V3, V4)
     - 8,234
   * - M4 to M5 over the macros
     - each macro supply stripe under each macro strap
     - 11 or 13
     - 2,112
   * - M5 to M6
     - each M5 strap under each M6 strap
     - 2 (core), 14 (macros), bars of 0.024 x 0.288 um
     - 892 and 308
   * - M6 to M7
     - each M6 strap under each M7 strap
     - 4 bars of 0.288 x 0.032 um
     - 616
   * - M7 to M8
     - each M7 strap under each M8 strap
     - 60
     - 616
   * - M8 to M9
     - each M8 strap under each M9 strap
     - 252
     - 396

V5 and V6 take the kit's wide-power vias, bars as long as the 0.288 um strap
that they meet, and V7 and V8 arrays of square cuts. The M6 to M7 and M7 to M8
arrays take a cut pitch of 0.08 um, and the M8 to M9 arrays 0.114 um, since the
tool's defaults break the V6 and V7 spacing rules and the GDS wire rules. The
kit's deck flags square cuts inside a wide strap on V4 and V7 (its AUX.2 rules)
and M5 wider than 0.48 um (M5.W.2), as it does in the platform's own grids, and
the sign-off counts these classes as those of a stock block. The core's straps
stop 1 um from each macro, inside the cells' 2 um keep-out, so that the rail of
the row along a macro's north or south edge meets every M5 strap. The M5 pairs
take about 13% of the M5 tracks, the M6 pairs 16% of the M6 tracks and the M7
pairs 14% of the M7 tracks, counting the space that a wide strap needs to a
signal wire. The grid of release 1.0 instead
stacked M5 to M8 at each crossing of an M5 and an M8 strap, with single cuts
0.12 um apart on M6 and M7, each on a pad of its own, because whole arrays
there left pads up to 1.57 um wide. Those pads cut 30% of the M6 tracks every
5.4 um, and detailed routing around them took twice as long as around whole
arrays.

Bump lattice
------------

For the analysis each rail is fed at sites on M9 every 50 um in x and y, with
the VSS sites offset by 25 um in both. The block is placed on that lattice with
a VDD site 14 um east and 13 um north of its origin, which the chip floorplan
must keep (modulo 50 um). A site counts when its centre lies over the core and
a strap of its rail passes under it. The core of 149.7 x 118.0 um holds six
columns 25 um apart and five rows 25 um apart, so VDD has 3 x 3 = 9 sites and
VSS 3 x 2 = 6. No origin gives VSS more
sites without taking them from VDD, since a sixth row would need a core 125 um
tall. VSS therefore carries 1.5 times the current of a VDD site at each of its
sites. The M8 mesh is twice as dense as in release 1.0 to make up for that.

A bump lands on the five straps of its rail under the pad, and the analysis
feeds the rail at points one strap width apart along those straps, within the
pad and the core (``signoff/scc_power.toml``, written from the floorplan by
``scripts/power_sources.tcl``).

Load and analysis basis
-----------------------

The requirements give a tag macro 4 mW and a state macro 6 mW at full load,
44 mW for the ten. The sign-off counts more. It adds the limits' macro power
(4.0 and 6.0 mW) to each macro's own Liberty power on the workload, 2.57 mW for
a tag macro and 4.98 mW for a state macro, so it loads a tag macro with
6.57 mW and a state macro with 10.98 mW. On the layout of release 1.0 the
macros thus make up 74.5 of the 85.0 mW that the sign-off puts on the grid at
TT, about 30 mW more than the requirements' basis. The targets below stand on
the sign-off's basis.

Static IR drop is limited to 2% of the supply on each rail at every corner,
12.6 mV at SS (0.63 V), 14 mV at TT (0.70 V) and 15.4 mV at FF (0.77 V), with
the drop of VDD and the rise of VSS counted separately. The grid aims at 1.8% on
each rail at the worst corner, so that the chip grid above keeps a tenth of the
budget. The sign-off judges the drop at TT, and its own power and IR checks are
run at SS and FF as well (``signoff/scc_ir_ss.toml``, ``scc_ir_ff.toml`` and
their ECO twins). The drops of the block and of the chip grid above it add, and
the plan gives this level the whole 2%, so the chip grid's own drop must be
budgeted on top of the block's figures. The 1.8% aim leaves 0.2% of the
supply for it.

Expected drop
-------------

At TT the sign-off's 85 mW is 121 mA on each rail. Three parts add up at the
worst point, which is a state macro (15.7 mA on 281 um²).

The M8 and M9 meshes spread the current from each pad. Each rail has 1.6 um of
M8 in every 5.4 um and 12 um of M9 in every 50 um, which at 0.4 ohm a square
act as 1.35 and 1.67 ohm a square, or about 1.5 ohm a square together. A VSS
site serves 2,944 um² of core (a disc of 30.6 um radius) at 6.9 uA/um², fed
from a pad of about 10 um radius, and the drop across a uniformly loaded disc
is

.. math::

   \Delta V = \frac{\rho J}{2}\left(R^2 \ln\frac{R}{r_0} - \frac{R^2 - r_0^2}{2}\right)

which gives 3.2 mV for VSS. A VDD site serves 1,963 um² (25.0 um), which gives
1.6 mV. Release 1.0's M8 of 1.6 um in every 10.8 um made the mesh 2.1 ohm a
square and VSS 4.5 mV. The disc of mean area understates the farthest points.
The core's west corners lie 48 um from their VSS site, and a resistor mesh of
the rail with the same uniform load puts them at about 7 mV.

Under a state macro the current rises from its 44 VSS supply stripes through
about 2,300 cuts on V4 (0.1 mV) and 336 on V5 (0.6 mV) to six M6 straps. Each
meets one or two VSS M7 straps over the macro, so 6 to 12 V6 arrays of 4 cuts
(2.05 ohm each) carry the 15.7 mA, 2.7 to 5.4 mV before the M7 straps beside the
macro share it. V6 is thus the weakest link of both rails. A resistor mesh puts
the whole step from the macro's stripes to M8 at 4.3 mV, of which M6 and V6 take
2.9 mV.

The cell rails add about 0.2 mV at the mean cell density: a 2.7 um rail segment
between two M5 straps of a rail carries about 3 uA into a 20 ohm via stack. A
single strong cell counts for more. A buffer that draws 104 uA halfway between
two straps sees 1.35 um of rail on each side (M1 and M2 in parallel, 28 ohm/um)
and a 20 ohm via stack at each end, 29 ohm in all, or 3 mV. Straps every
5.4 um gave it 4.9 mV, and the single strap 3 um from it in a channel between
tag macros 10.7 mV.

At the state macro, 15 um from its VSS site, the sum is about 3.2 + 4.3 + 0.2 =
7.7 mV (1.1%) on VSS. The trial analysis of the grid with M5 pairs every 5.4 um
read 8.8 mV (1.26%) on VSS at the state macro and 8.5 mV (1.22%) on VDD on
release 1.0's placement, against 12.4 mV (1.77%) and 9.8 mV (1.40%) for the
grid of release 1.0 (runs/vss_rise.rst). On the layout of release 1.1 (run
route-48-m, runs/route_48_m.rst) the sign-off reads 0.73% on VDD and 1.11% on
VSS at SS, 0.59% and 0.90% at TT, and 0.51% and 0.75% at FF, every worst VSS
point at state macro 0, and the ECO database the same within 0.01%.

Scan
====

Every flop is a scan flop, except the two flops of the power-on synchronizer,
which have an asynchronous clear that no scan flop of the kit has. With
``scan_mode`` at 1 their output is bypassed. Full scan uses 12 chains. Chains 0 to 10 hold the
``clk`` flops, balanced in length, and chain 11 holds the ``pclk`` flops. Chains
are stitched after placement in placement order, and no chain ends on the first
stage of a synchronizer. Once the clock tree is built, each chain keeps its
flops and its last flop, and the others are regrouped so that the flops of one
leaf net follow each other. A shift between neighbours on one leaf sees no
skew, which leaves hold repair about one hop per leaf instead of one per flop.
Each ``scan_out`` port has a buffer at its pin, as every other output has. ``scan_en`` drives the scan enables and the test
enables of the clock gates through a buffer tree whose nets are split at global
route into groups of at most 16 loads, since a branch of 57 loads across the tracker's clock gates read up to
384 ps of slew once routed, over the kit's 320 ps. Both clocks shift at 100 MHz. The macros are not on
the chains, so the logic between the macro outputs and the first flops is tested
only by functional patterns.

Protocol models
===============

The coherence protocol and the lookup pipeline are model-checked in Murphi at
the smallest size at which requests collide. The message model treats a message
that a state does not expect as an error. The pipeline model follows the lookup
pipeline cycle by cycle, with all its tables and only the stalls and bypasses
stated in `Hazards`_. Both check ownership, data, order and deadlock, and
``make model`` runs them outside CI. Their sizes, what they leave out, the
decisions their writer had to take and the tests made from their
counterexamples are given in *Kaitaia-SCC Protocol Models*.

The rules that came from the models are stated where they apply. They are the
entry reservation in `Writeback tracker`_, the handling of held and changed ways
by walker ops and the epoch rules in `Walker and fences`_, the effect of a write
error and the scope of a partly written line in `Operations`_, the empty slot
behind a FILL in `Hazards`_, and the requester obligations in *Kaitaia-SCC
Interface*, section Requests that meet.

Figures from the first runs
===========================

The figures below come from the first runs, a first synthesis of the RTL and
the flow's first synthesis, floorplan and placement. ``TRACKER_ENTRIES`` is 48,
the value nearest the estimated 50,000 cells. Even at this limit of the
parameter the design is about 26% under the estimate, and it was neither padded
nor cut.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesis
     - ``TRACKER_ENTRIES``
     - cells
   * - first synthesis
     - 32
     - 31,865
   * - first synthesis
     - 48
     - 36,942
   * - the flow's synthesis
     - 32
     - 32,555

The cells of the flow's synthesis at 32 entries fall to the units as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - cells
   * - ``scc_tracker``
     - 10,328
   * - ``scc_walker``
     - 5,596
   * - ``scc_wb_data``
     - 5,582
   * - ``scc_lookup``
     - 3,355
   * - ``scc_tag_way``, each of the eight
     - 125
   * - ``scc_regs``
     - 1,795
   * - ``scc_fence``
     - 535
   * - clock gates
     - 158
   * - flops, all units
     - 6,304

The floorplan and placement were run at 48 entries.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - die
     - 158.220 x 126.630 um
   * - core
     - 149.580 x 117.990 um
   * - standard-cell area at the floorplan
     - 5,609 um²
   * - utilization at the floorplan
     - 51.97%
   * - cells after placement
     - 36,402
   * - utilization after placement
     - 52.85%
   * - setup WNS at SS after placement
     - -20.2 ps
   * - setup TNS at SS after placement
     - -129.8 ps

The setup figures were taken with ideal clocks and estimated wires, against the
typical-only macro model, so they are estimates. The scan chain lengths and the
power at the workload activity were not measured in those runs. The released
layout has 12 scan chains, 11 of 644 or 645 flops on ``clk`` and one of 72 on
``pclk``, and draws 84.98 mW on the workload (run route-48-i, and the same in
release 1.0's run release-1.0; 85.10 mW on its kit update ECO database).

Kit update ECO
==============

The kit update is applied by ``flow/lib/kit_update.py`` to a run-time copy of
the installed platform in ``build/kit``. The copy links every file of the
platform except three. The layer RC script and the extraction rules get wire
capacitance raised by 10% on M1 to M3 and by 6% on M4 to M7 (the coupling and
fringe capacitance of every row of those layers' tables, with resistance
unchanged), and ``config.mk`` adds every xp33 cell and XOR2xp5 and XNOR2xp5 in
all flavours to its dont-use list. The flow's own dont-use list has excluded
every xp cell since the first synthesis, so the signed-off database holds no
banned cell and the ECO has none to swap.

The ECO starts from the signed-off database (``build/scc/6_final.odb``) and
runs the repair stage again under the updated kit (``make eco``). The stage
extracts the routed wires with the raised capacitance and swaps cells to the
faster flavour, first on the paths that miss and then on those under its 5 ps
setup margin. A second step
(``flow/lib/eco_slew.tcl``) swaps the drivers of nets with a pin over its slew
limit in the same way. A swap keeps the cell's layout, so no cell, macro or pin
moves, no wire changes and no net is rerouted. The final stage then writes the
database, the netlist, the GDS and the parasitics, and ``make eco-views``
writes the hand-off views from them.

Sign-off of the ECO database uses ``signoff/scc_eco.toml``. It has the block's
limits, modes and settings, gives every corner the raised extraction rules, and
holds the database to the signed-off one in a ``[frozen]`` table (ports, logic,
placement, pins, pin order and outline). ``make eco-checks`` runs the project's
checks on it, with ``scripts/check_banned.py``, which counts instances of the
cells that the updated kit adds to its dont-use list.

Writeback limit ECO
===================

Release 1.2 (commit e5bcf57) takes the writeback limit as a functional ECO on
the kit update's routed database (``build/scc_eco/6_final.odb``), under the
updated kit. The RTL and testbench changes are the patches in ``eco/``, which
``make wb-src`` applies there to a copy in ``build/scc_wb_limit/src``. Since
then the limit is part of the RTL and testbench, and both databases are built
from the RTL. The ECO's make file, patches, scripts and sign-off
configurations stay in the tree, outside the build and continuous
integration, and run at commit e5bcf57. This section describes that ECO.

The copy is synthesized with the frozen settings. ``flow/lib/eco_patch.py``
compares the two netlists by function, with registers matched by name. Each
register input, clock gate input, macro input and output is first simulated on
4,096 random words from both netlists. An endpoint whose words differ is
changed. Every other endpoint is proved unchanged by SAT in ABC on a miter of
the two netlists, and an endpoint that is not proved takes the new logic. The
fan-in cone of each changed endpoint is copied into the database. A routed net
is reused in place of a gate of the cone only where the miter proves that it
carries the same function, or its inverse behind a new inverter.
``flow/lib/eco_functional.tcl``
creates the cells, makes the new flops scan flops stitched into a chain of
their own clock, rewires the changed endpoints, sweeps the gates left without
loads, and places the new cells with every existing cell locked. Incremental
global and detailed routing, the repair stage at its 5 ps setup margin and
the final stage follow. The level is signed off as ``scc_wb_limit`` by
``signoff/scc_wb_limit.toml``, whose ``[frozen]`` table the ECO stage writes,
with the removed cells and the new flops under ``except``.

The sign-off's equivalence check compares the layout with a reference netlist,
not with the copy's own netlist. The reference is release 1.1's synthesized
netlist with the same patch applied (``build/scc_wb_limit/1_synth_reference.v``),
so that it shares the layout's structure outside the copied cones. The copy's
own synthesis restructures logic far from the change, and there the check
leaves points undecided at its fixed effort (5 registers and 8 tag macro
inputs in run wb-limit-a, with no difference found). ``make wb-reference-check``
proves the reference equal to the copy's netlist at every endpoint, with the
registers matched as the patch matched them. It must also reject release
1.1's netlist, which lacks the change.

The comparison of the two netlists gives 38 new registers (26 in ``clk`` and
12 in ``pclk``) and 215 changed endpoints of existing registers and macros.
Random words alone find 164 of them, and the proof finds the other 51, among
them state macro write data and the lookup's result registers. Their cones
need 653 copied gates and 78 inverters, and reuse 304 routed nets that the
miter proves equal. The sweep then removes 399 gates of the old cones. The
repair before routing, with every untouched net and cell held, adds 11 buffers
for slew and capacitance, 2 for setup and 61 for hold, and the stage's own
rounds add 1 more on a single pin (run wb-limit-c). The level's goals follow
from these counts:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - basis
   * - cells moved
     - 0
     - every existing cell is locked
   * - cells added
     - 1,000
     - 769 copied cells, inverters and new flops, 75 repair buffers, and room
       for twice as many buffers again
   * - cells removed
     - 400
     - 399 gates swept
   * - ``release_limit16_cycles``
     - 16,377
     - 15,900 cycles (see `Throughput`_) and 3%

Design freeze
=============

The RTL is frozen at commit 657e3a8, after the first pass from RTL to GDS and
the review cases DR-14 to DR-19. A later change of the RTL needs a reason from a
report, a review finding or a failing test, and is recorded with it in the run
records. Until release 1.2 one change was made: the assertions in the lookup,
walker, tracker, data path and fence also wait for the power-on reset, because
the core reset flop is random until the first clock edge and they fired at that
edge from 13 of 40 random starts of the power-up run. That change was confined
to the assertions, and the synthesized netlist stayed bit-identical. Release
1.3 changes the RTL: the writeback limit of release 1.2's ECO is merged into it,
and the port faults PF-1 to PF-4 of *Kaitaia-SCC Design Review* are mended, each
with a test that fails before the change. Release 1.4 mends PF-6 (the
``presetn`` synchronizer is cleared asynchronously, and the register access
waits for the end of the APB reset) and completes the mend of PF-4 in the
response checks, each again with a test that fails before the change. From
release 1.4 the checks of the tracker and the fence are left out of synthesis,
so a change confined to them leaves the synthesized netlist bit-identical.
