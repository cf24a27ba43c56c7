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

The block is one flat level with top module ``scc``, built in ASAP7 with about
50,000 standard cells and ten SRAM macros. No partition is hardened. The ports,
results, registers and cycle conventions are specified in *Kaitaia-SCC
Interface*.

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
set from 16 to 48, and 32 are planned. It moves the cell count more than any
other choice.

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
the value of an 8-bit fill counter at the time the line was installed, and the
counter advances on every fill that installs a line. The oldest way of a set is
the one with the largest difference between the counter and its age, modulo 256.
Because the counter wraps, a line that has stayed through more than 255 fills of
the slice can appear younger than it is. This costs only replacement quality.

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

A FILL never replaces a dirty way, because the data banks write the new line as
soon as its way reaches them, which is before a writeback of the old line could
read it. The victim is chosen in this order:

#. the lowest-numbered invalid way that no writeback entry holds,
#. the oldest valid clean way that no writeback entry holds.

If neither exists, the block allocates a writeback for the oldest dirty way that
no entry holds. That line stays valid and becomes clean, and the FILL is
answered with retry. A replay of the FILL can use the way once the writeback has
its response.

An op is answered with retry and changes nothing, apart from the FILL case
above, in these cases:

* it needs a writeback entry and none is free,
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

Lookup pipeline
===============

One op enters the pipeline each cycle, from the crossbar or from the walker.
The crossbar wins, except that the walker takes at least one slot in every four
while it has work. Once accepted, an op never stalls. In the table, edge *k* is
the clock edge at which the op is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - stage
     - cycle
     - work
   * - A
     - *k* to *k*\+1
     - The input register holds the op. Its set addresses the eight tag macros
       and the state macro selected by ``set[0]``, which capture it at edge
       *k*\+1. Copies of the line address are registered at the same edge for
       the tracker match.
   * - T
     - *k*\+1 to *k*\+2
     - Each tag macro's word is compared with the request tag at the macro
       (25-bit equality and parity). The first round of the stamp comparison
       for victim choice runs in each pair channel. Every tracker entry
       compares its line and its (set, way) with the address copies. The match vector, tags,
       stamps, state word and tracker match are registered at edge *k*\+2.
   * - U
     - *k*\+2 to *k*\+3
     - The state is merged with the write history. Hit, way and victim are
       decided, the new state is written to the state macro, a FILL writes its
       tag macro, the summary bits of the set are recomputed, a writeback entry
       is allocated and retry is decided. The result is registered at edge
       *k*\+3.
   * - out
     - *k*\+3 to *k*\+4
     - ``bank_lk_*`` hold the result, which the data banks sample at edge
       *k*\+4.

Walker ops use the same stages and give no result at the ports.

Hazards
-------

The pipeline reads the stored state in A and writes it in U, so four rules
keep every op's view equal to that of ops executed one at a time in acceptance
order. The pipeline model checks them (see `Protocol models`_).

#. Every state read sees every earlier op's write. The write history holds each
   state write until a later read can see it in the macro, and U takes the
   newest matching history entry in place of the macro data. Two entries are
   enough, one for each of the two ops ahead, because a read of the two-port
   macro in the cycle of a write to the same word returns the old word.
#. A FILL writes one tag macro in U. The op that would read that macro in the
   same cycle skips it. The two ops behind the FILL take that way's match from
   a compare against the FILL's tag, registered in A, and take that way's tag
   and stamp from the FILL. No acceptance slot is lost.
#. The tracker match registered in T cannot see entries allocated by the two
   ops ahead, so U also compares the line and the (set, way) with those two
   allocations.
#. A way whose writeback entry has no response yet is never chosen as a fill
   victim and gets no second entry.

The summary bits of a set are recomputed in U from the merged state of all eight
ways, so they are exact after every op.

Walker and fences
=================

One fence is handled at a time. ``fence_req_ready`` stays low from the
acceptance of a fence to its completion handshake. The walk starts when every op
accepted before the fence has left U.

A release of scope *s* first takes a snapshot of the summary column of *s* and
then visits only the sets marked in it. At the first visit of a set it records
the ways that are dirty under *s*, and it writes back one of them per op until
all are done. An op for a way that is no longer dirty under *s* allocates
nothing. If no entry is free when such an op reaches U, the walker sends it
again later.

An acquire of scope *s* visits all 256 sets. One op invalidates every clean
valid remote way of scope *s* in the set. Each dirty one needs an op of its own,
which allocates its writeback and leaves the way clean and invalid in the same
state write. If no entry is free for such an op, the walker comes back to the
set later.

Each scope has two counters of writebacks allocated and not yet answered, one
for each epoch, and every tracker entry records the epoch in which it was
allocated. When a fence's walk ends, new allocations of its scope go to the
other epoch, and the fence completes when the old epoch's counter reaches zero.
Traffic after the fence therefore cannot hold it open, and a fence waits at most
for its walk plus one fabric round trip. The completion carries the error flag
if any writeback of the old epoch was answered with an error response or had a
beat with an uncorrectable ECC error.

After a core reset the walker clears both state macros, 128 words each and both
macros in parallel. The crossbar and fence ports accept nothing until the clear
ends.

Writeback tracker
=================

An entry holds one line, with its address, set, way, dirty mask, scope, epoch
and progress. Its index is the AXI ID. An entry issues one INCR burst of 32-byte
beats from the first to the last dirty sector of its mask. Clean sectors inside
the burst are not read from the data banks and are sent with WSTRB low. The
write address is sent on allocation. The AW output register holds one address,
and entries wait for it in allocation order. W beats follow the order of the
addresses.

An entry is free again when its response arrives. The AW is presented the cycle
after allocation, the fabric answers 120 cycles after the AW handshake, the
response is registered, and a walker op needs stages A and T before it can take
the entry in U. One entry is therefore reused about 125 cycles after it was
allocated.

The walker takes every free entry, except that it leaves one free while a
crossbar op that was refused for want of an entry has not yet been given one.
Without this exception a crossbar op could be refused for as long as a release
runs.

Writeback data path
===================

For each burst, in address order, the data path sends one data-bank read per
dirty sector on ``bank_wb_*``, at most one a cycle, and only while one of its
six beat slots is free. The sector returns at the pins two cycles after the
command, without backpressure. Each 288-bit return is four (72,64) SEC-DED
words, whose code is given in *Kaitaia-SCC Interface*, section SEC-DED code. A
single-bit error is corrected and counted. A double-bit error sends that beat
with WSTRB low, logs its address and sets the error flag of the beat's scope and
epoch.

A slot is taken when the read command is registered and freed at the W
handshake of its beat. The return register, the staging registers and the W
output register together hold at most six beats, and every flop that holds a
beat counts as a slot. The credit of a freed slot is registered, so one slot
takes six cycles from one command to the next:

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

Throughput
==========

The lookup pipeline accepts one op per cycle and never stalls, so 4,096 hits
sent back to back are accepted in 4,095 cycles from the first to the last.

The drain rate of a release is set by the tracker. Each entry carries at most
four beats and is reused about 125 cycles after its allocation, so the rate is
the number of beats in flight divided by 125, up to the limit of one beat per
cycle set by the W channel. A fully dirty slice holds 8,192 dirty sectors. A
release of it needs about 13 cycles before its first beat and at most one round
trip after its last one.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - ``TRACKER_ENTRIES``
     - beats in flight
     - beats per cycle
     - release of a fully dirty slice
   * - 16
     - 64
     - 0.51
     - about 16,100 cycles
   * - 24
     - 96
     - 0.77
     - about 10,800 cycles
   * - 32
     - 128
     - 1 (W channel)
     - about 8,330 cycles
   * - 48
     - 192
     - 1 (W channel)
     - about 8,330 cycles

The workload goal of 8,600 cycles therefore needs at least 31 entries. With 31
the rate is 124 / 125 = 0.99 and the release takes about 8,400 cycles. With the
crossbar sending a request in every cycle the walker still has one slot in four,
and one op per four cycles writes back four sectors, so a release keeps one beat
per cycle under full lookup load as long as the crossbar's own writebacks leave
it entries.

An acquire with no lookups competing needs 256 walker ops, three cycles for the
ops ahead of it to leave U and the depth of the pipeline, about 265 cycles in
all when no remote line is dirty. With a request in every cycle the walker has
one slot in four, and the same acquire takes about 1,030 cycles.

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
``presetn`` for ``pclk``. Each raw reset enters a two-flop ``scc_sync`` of its
own domain, and every other flop is reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. The state macros are not reset by either, which
is why the walker clears them. With ``scan_mode`` at 1 the reset ports bypass
the synchronizer outputs, so that the tester controls reset directly.

Core reset
----------

A core reset is a bounded drain, because the fabric is not reset with the
block. A reset that cleared the tracker in the middle of a burst would leave the
fabric waiting for beats that never come and would later deliver stale
responses. Once the synchronized reset is seen, the block goes through these
steps:

#. ``xbar_req_ready`` and ``fence_req_ready`` fall and stay low. The ops in the
   pipeline are dropped, so no further result appears on ``bank_lk_*``.
#. No new write address is loaded, although an address already presented stays
   valid until it is accepted. No new data-bank read is issued.
#. Every burst whose address has been sent completes its W beats. Staged beats
   carry their data and the others go with WSTRB low. ``axi_bready`` stays high
   until every response has arrived.
#. When nothing is outstanding, or 1,024 cycles after the synchronized reset was
   first seen, the core flops are reset.
#. When ``rst_n`` is high again and synchronized, the walker clears both state
   macros, which takes 128 cycles, and the ports then open.

A drain normally ends well before the timeout. At most four beats per entry
remain, 128 with 32 entries, and they leave at one per cycle. The last response
comes 120 cycles after the last address, so with 32 entries a drain takes about
250 cycles at most, and the timeout leaves a factor of four for a slow fabric.
The timeout exists for a start from unknown state, such as power-on, when the
drain conditions cannot be trusted. Its counter is cleared while the block is
out of reset and wraps at 1,024, so from any start value it ends the drain
within 1,024 cycles. A four-state simulation keeps the counter unknown until it
has been cleared, so it starts with ``rst_n`` high for a few cycles before
asserting it. ``rst_n`` must be held low for at least the longest drain, as
given in *Kaitaia-SCC Integration Notes*, section Clocks and resets.

A fence in progress is lost. Its completion may or may not be handshaken during
the drain, and it is not presented after the reset.

The clear leaves all 2,048 ways invalid, clean, local and of scope 0. The tag
macros are not written, and their stale words are ignored because every way is
invalid. The core reset also empties the tracker, zeroes the summary flops, the
fill counter, the completion counters and the epochs, and returns every register
to its reset value. The slice's dirty data is lost, so a chip that needs it
releases every scope first.

APB reset
---------

A reset of the APB domain alone ends any access in flight. ``apb_pready`` stays
low and the APB side forgets the access, and a write in flight may or may not
take effect. The core registers keep their values and traffic continues. Before
it starts the next access, the APB side waits until the handshake with the
``clk`` side has returned to idle.

An APB access made during a core reset waits with ``apb_pready`` low, and
completes on the registers as they are after the core flops have left reset.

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
register input. The figure rests on the macro's typical-only timing model, so
it is an estimate. The comparator sits at the macro pins, so only the eight
match bits travel to the hit register in U. The kit update bans XOR2xp5 and
XNOR2xp5, the smallest cells of the equality and parity trees, so the frozen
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

A FILL's victim choice with all ways valid needs the stamp comparison over
eight ways, the merged state of the victim, the entry check and the tag write
enable. Done wholly in U it came to about 895 ps, which leaves no margin. The
first round of the stamp comparison, an 8-bit compare of the two ways of each
pair, therefore runs in T in each pair channel, which takes one of the three
rounds out of U. Flop endpoints in U, such as the result and allocation
registers, have about 20 ps more than the macro endpoints. This budget also
rests on the typical-only macro model and is an estimate.

Tracker match
-------------

The request address fans out to every tracker entry in T. It starts from the
copies registered in A, so each copy drives only part of the entries, and the
stage has a full cycle from flop to flop for the fanout, the 33-bit compare and
the OR over all entries.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. Every
input is registered at the block edge, and every output comes from a flop,
through at most one small gate for the ready outputs. The time left inside the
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
setup and OCV about 400 ps remain from the north pins to the W register, whose
290 flops (256 data, 32 strobe, last and valid) take the ready through three
levels of buffers at a fanout of about seven. The W and AW output registers
therefore stand next to the north pins, and the fence completion register next
to the south pins.

Floorplan
=========

The outline is a rectangle with an aspect ratio of 1.25, long edges north and
south, sized for 52% starting utilization. Utilization counts the macros and
the standard cells against the core area. The ten macros cover 3,562 um²
(eight tag macros of 8.93 x 42.0 um and two state macros of 8.36 x 33.6 um). A
core of 170 x 136 um (23,120 um²) at 52% holds 12,022 um², which leaves about
8,460 um² for standard cells, an average of 0.17 um² over 50,000 cells. The
outline is set from the cell area of the first synthesis (see `Figures from the
first synthesis`_), and the figures in this section use the planned size.

The eight tag macros form four mirrored pairs. One macro of each pair is turned
MY, so that both pin edges face a shared channel holding the two comparators.
The pairs sit in a 2 x 2 array west of the centre, with the A and T stage
registers in the cross-shaped channel at its centre. With channels of 10 um the
array is about 66 x 94 um. The two state macros stand east of the array with
their pins facing it, and the U stage, the walker and the summary flops lie
between. The tracker lies north of the centre under the AW and B pins. The
writeback data path fills the north-east corner, between the return pins on the
upper half of the east edge and the W pins on the eastern half of the north
edge, so the 288-bit returns never cross the block. Lookup results leave from
the lower half of the east edge. The fence, APB, test, clock and reset pins are
on the south edge, with the fence unit and the register file above them.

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

Clock gates come from ``scc_clock_gate`` and drive groups of 16 or more flops
with a common enable (tracker entries, staging slots, summary groups and
registers). They are placed at the leaves and count within the insertion limit.
``pclk`` has its own small tree for the APB side near the south edge.

Power grid
==========

The grid has rails on M1 and M2 under the cell rows, straps on M5 and M6,
straps over the macros that reach their M4 power pins, and meshes on M8 and M9.
Signals route on M2 to M7.

Static IR drop is limited to 2% of the supply on each rail, 12.6 mV at 0.63 V,
with the drop of VDD and the rise of VSS counted separately. This limit belongs
to this level alone, because the chip grid above adds its own drop. For the
analysis each rail is fed at sites on M9 every 50 um in x and y, with the VSS
sites offset by 25 um in both. On the planned outline that is about 12 VDD and
9 VSS sites, and no point is more than about 50 um from a site of either rail.
A tag macro draws 4 mW and a state macro 6 mW at full load, 44 mW for the ten,
or about 70 mA at 0.63 V. Each tag macro concentrates 4 mW on 375 um², the
densest load of the block, so the straps over the macros are sized for it. The
standard-cell power comes from the activity of the workload run of the
testbench.

Scan
====

Every flop is a scan flop. Full scan uses 12 chains. Chains 0 to 10 hold the
``clk`` flops, balanced in length, and chain 11 holds the ``pclk`` flops. Chains
are stitched after placement in placement order, and no chain ends on the first
stage of a synchronizer. ``scan_en`` drives the scan enables and the test
enables of the clock gates. Both clocks shift at 100 MHz. The macros are not on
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
counterexamples are given in *Protocol Models*.

Figures from the first synthesis
================================

The values below are entered from the first synthesis of the full design, and
the outline and utilization again after placement. Until then this document
uses the planning figures given above.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - ``TRACKER_ENTRIES`` chosen
     -
   * - cells in ``scc_lookup``
     -
   * - cells in each ``scc_tag_way``
     -
   * - cells in ``scc_walker``
     -
   * - cells in ``scc_tracker``
     -
   * - cells in ``scc_wb_data``
     -
   * - cells in ``scc_fence``
     -
   * - cells in ``scc_regs``
     -
   * - cells at the top level
     -
   * - cells in all
     -
   * - flops on ``clk`` and on ``pclk``
     -
   * - standard-cell area
     -
   * - outline (width x height)
     -
   * - starting utilization
     -
   * - scan chain lengths, chains 0 to 10 and chain 11
     -
   * - standard-cell power at the workload activity
     -
