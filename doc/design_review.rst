=========================
Kaitaia-SCC Design Review
=========================

The architecture of the block was reviewed before any design work by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults that could be shown with a
failing case were kept. Each of them was fixed in *Kaitaia-SCC Specification*,
and each is covered by a testbench run, a protocol model or a timing run. A
later change of the architecture is reviewed in the same way and added to the
table. DR-12 and DR-13 are such later findings, the first from a
counterexample of the pipeline model and the second from placed timing. The
message model refined DR-7. DR-14 to DR-19 come from a second reading of the
plan, and each was run as a directed test on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - All ways of a set are valid and the oldest is dirty. A FILL puts its line
       there, the data banks write the new line as soon as they get the way,
       and the victim's writeback then reads the new data and writes it to the
       old line's address.
     - serious
     - A FILL never replaces a dirty way. It takes an invalid way or the oldest
       clean way without a writeback, and otherwise starts the writeback of the
       oldest dirty way and answers retry (refined by DR-18).
     - ``+test=directed`` (FILL into a fully dirty set, against the reference
       model), pipeline model
   * - DR-2
     - A release waits on one counter per scope. Traffic that keeps evicting
       lines dirtied under the scope after the fence keeps the counter above
       zero, so the release and every later fence hang.
     - serious
     - Two counters per scope, one per epoch, with the epoch kept in each entry.
       At the end of the walk new writebacks go to the other epoch, and the
       fence waits only for the old one.
     - ``+test=evictions`` (continuous dirty evictions of the scope during the
       release, which must complete within its walk plus one round trip),
       message model (deadlock)
   * - DR-3
     - The walker writes back a line, a WRITE dirties it again and a FILL evicts
       it under a second ID before the first write has its response. AXI
       orders only the writes of one ID, so the fabric may commit the older
       data last.
     - serious
     - A way whose writeback has no response yet gets no second entry and is
       never a fill victim, and a request that would need one is answered with
       retry.
     - fabric model answering different IDs out of order in the directed and
       random runs, ``+test=directed`` (this sequence), message model (data)
   * - DR-4
     - With the tracker full, a WRITE moving a dirty line to scope 1 is
       accepted, then a release of scope 1, and the WRITE is answered with
       retry. The walk misses the line and the replayed WRITE lands after the
       release has completed.
     - serious
     - A release covers every WRITE accepted before it and not answered with
       retry. The requester replays retried WRITEs and completes WRITE misses
       before it sends a release of that scope (*Kaitaia-SCC Interface*,
       section Requests that meet).
     - ``+test=directed`` (a requester that keeps the rule, with memory checked
       at every completion)
   * - DR-5
     - A core reset during a release clears the tracker while bursts are half
       sent. The fabric gives the next burst's beats to the old one, and stale
       responses then underflow the counters.
     - serious
     - A core reset starts with a drain. The ports close, no new address is
       presented, every presented burst completes its beats and every response
       is taken before the core flops are reset. The drain's timeout counts
       only cycles without a handshake on the write channels (PF-2).
     - ``+test=reset_core`` (reset in mid-drain, burst lengths, IDs and
       responses checked by the fabric model, a request in the first cycle
       after the reset)
   * - DR-6
     - With ``axi_wready`` registered at the edge, the W register must choose
       its next beat before it knows whether the present one was taken, so it
       loses or repeats a beat, or sends one every other cycle.
     - serious
     - The ready inputs act in their own cycle on their channel's output
       register and the staging slots, and the AW and W output registers stand
       next to the north pins.
     - ``+test=workload`` (``release_cycles``), fabric model checking every
       handshake, placed and routed timing at SS of the ready input paths
   * - DR-7
     - An entry kept free for the crossbar at all times leaves the walker 31
       entries, 124 beats against a reuse time of about 125 cycles, which is
       below one beat per cycle. With a reservation for the crossbar side only,
       crossbar evictions can take every freed entry from a refused walker
       and hold a release walk open indefinitely.
     - serious
     - One reservation, first refused first served. After a crossbar request
       is refused for want of an entry, the walker allocates only while at
       least two entries are free, and after a walker op is refused, crossbar
       requests do so, until the refused side has been given an entry. The
       reservation then passes to the other side if that side was refused
       meanwhile. A walker op with nothing left to write back gives up the
       walker's claim.
     - ``+test=workload`` (``release_cycles``) at the chosen
       ``TRACKER_ENTRIES``, ``+test=directed`` (an entry for a refused crossbar
       request, and last_entry_after_walk, the last entry for the crossbar after
       a walk that was never refused), message model (neither side starved of
       entries)
   * - DR-8
     - Blocking acceptance for two cycles after every FILL gives 0.75 requests
       per cycle when a fifth of the requests are FILLs.
     - minor
     - The request one behind the FILL takes that way's match, tag and stamp
       from the FILL. The slot two behind it stays empty because of DR-12.
     - ``+test=directed`` (FILL, then READs of the same line in the next
       slots), pipeline model
   * - DR-9
     - A writeback answered with SLVERR has already cleared its dirty mask, and
       the release completes without an error flag, so the data is lost
       without a report.
     - minor
     - Every response other than OKAY is counted and logged with its address,
       and the completion of the fence that waits on it carries the error
       flag.
     - ``+test=errors`` (fabric model answering SLVERR and DECERR)
   * - DR-10
     - A FILL into a set with all ways valid and a dirty victim needs the full
       stamp comparison, the victim's state, the entry check and the tag write
       enable in U, about 895 ps against about 950 ps before OCV.
     - minor
     - The stamps of all 28 pairs of ways are compared in T and registered, so
       U only picks the oldest way, and the U stage has a derived budget
       (*Kaitaia-SCC Specification*, section Timing budgets).
     - placed and routed timing at SS of the U stage
   * - DR-11
     - The tag-stage budget of 726 ps left out on-chip variation, which takes
       another 50 to 60 ps.
     - minor
     - About 670 ps after 5% OCV, marked as an estimate because the macro model
       is typical-only.
     - placed and routed timing at SS of the tag stage
   * - DR-12
     - A FILL into set 12 is accepted at edge *k* and a READ of set 40 at edge
       *k*\+2. The READ would read the tag macros at edge *k*\+3, where the
       FILL writes way *w* of set 12, and the READ's tag in way *w* of set 40
       cannot be obtained.
     - serious
     - That slot stays empty. ``xbar_req_ready`` is 0 two edges after every
       FILL, and the walker does not use the slot either. With a fifth of the
       requests FILLs, about 0.83 requests are accepted per cycle instead of
       1.0.
     - ``+test=directed`` (the FILL cases), pipeline model
   * - DR-13
     - At placement the worst path ran from the ``xbar_req_valid`` input
       through eight gates into the walker, although every input is to be
       registered at the block edge.
     - serious
     - The walker is given a slot by closing the crossbar port one cycle
       ahead. ``xbar_req_ready`` is a flop ANDed with the drain state, and
       ``xbar_req_valid`` loads only that flop and the stage A registers. A
       slot reserved for the walker may stay empty when the walker has no op
       for it.
     - placed timing at SS (the path report), ``+test=workload`` (the three
       figures)
   * - DR-14
     - Line Y is dirty in set 9, way 2. A FILL of X into set 5, way 2 is
       accepted at edge *k* and a READ of Y at *k*\+2. The FILL writes tag
       macro 2 while the READ needs it, and the READ misses a present line.
     - serious
     - Already handled by DR-12: the slot at *k*\+2 stays empty, so the READ
       is accepted at *k*\+3 and hits.
     - ``+test=directed`` (read_behind_fill_slot)
   * - DR-15
     - A FILL of X takes the clean way 2 of a set whose other ways are dirty.
       A FILL of Z to the same set, accepted one edge later, read the tags
       before X's was written. With only the match forwarded, Z would write
       back way 2 to Y's address with X's data and leave X clean.
     - serious
     - Already handled: the op behind a FILL in its set takes the filled
       way's tag, stamp and match from the FILL, whether it comes from the
       crossbar or the walker.
     - ``+test=directed`` (fill_behind_fill, walker_behind_fill)
   * - DR-16
     - A remote miss of scope 1 reads the old X, the other die writes X and
       releases it, an acquire of scope 1 completes here, and the delayed
       FILL_REMOTE then installs the old X, which a later READ hits.
     - serious
     - The requester completes or discards every outstanding remote miss of
       a scope before it sends an acquire of that scope (*Kaitaia-SCC
       Interface*, section Fences).
     - message model (fails without the rule), bench requester keeps the rule
       under an assertion
   * - DR-17
     - At power-up every core flop is random. A tracker entry waiting for a B
       that never comes holds the drain until its timeout, and random flops
       may drive ``axi_awvalid`` or ``axi_wvalid`` while the fabric is in
       reset.
     - serious
     - The drain timeout already ended such a drain. A power-on reset input
       ``por_n`` now resets the core at once without a drain and holds the
       handshake outputs low from its fall, before any clock edge.
     - ``+test=power_up`` (random start), ``make check-power-up`` (the same
       run from 40 random starts), four-state check
   * - DR-18
     - Every way of a set is dirty and written every 100 cycles. A FILL
       writes back way 0, which stays valid and clean, a WRITE dirties it
       again before its response, and every replay does the same to another
       way, so the FILL is refused for as long as the writes go on.
     - serious
     - The way that a FILL writes back becomes invalid, and accesses to it
       are answered with retry until its response. While a set has such a
       way, a FILL starts no other writeback there.
     - ``+test=directed`` (fill_among_writes, which failed on the old rule),
       both models
   * - DR-19
     - A writeback of scope 1 started by a FILL gets SLVERR and its entry is
       freed. A later release of scope 1 finds nothing dirty and a zero
       counter, and would report success.
     - serious
     - Already handled: each scope and epoch keeps an error flag until the
       fence that closes that epoch reports it.
     - ``+test=directed`` (fill_victim_error)

Power grid of release 1.1
=========================

The grid of release 1.1 (*Kaitaia-SCC Specification*, section Power grid)
replaced the stacks from M5 to M8 by M7 straps and doubled the M8 mesh. Its plan
was reviewed in the same way, by working the current at the worst macro and at
the densest cells, the cut counts of every array, the tracks that the grid takes
from M5 to M7 in the macro channels and along the 288-bit return path, and the
hold risk of the earlier grid B, against the requirements alone. The reviewer
ran small test layouts through the kit's KLayout deck and a resistor mesh of
each rail. DR-29 comes from the trial analysis of the first placement with the
new grid, and DR-30 from that of the layout after it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The M5 straps over the macros are 0.792 um wide, and the deck limits
       M5 to 0.48 um (M5.W.2). The square V4 cuts under them break
       V4.M5.AUX.2, about 50,000 markers in all.
     - low
     - None. The sign-off counts M5.W.2 and the AUX.2 rules of every via
       layer as classes that stock blocks break, in the platform's own grids,
       so the requirements' rule for ASAP7 (no class of error beyond a stock
       block's) holds. Straps of 0.408 um would take fewer V4 and V5 cuts and
       raise the drop at the state macros.
     - the sign-off's drc on each layout (stock markers counted apart)
   * - DR-21
     - The plan's 4 cuts at each M6 to M7 crossing, read as 2 x 2 square cuts
       inside 0.288 um straps, break V6.M7.AUX.2, 4,928 markers. The kit has a
       bar via for this crossing.
     - none
     - No fault: the grid's M6 to M7 arrays are the kit's wide-power via, four
       bars of 0.288 x 0.032 um at 0.08 um, which the review's test found
       clean. The specification now names the bars.
     - the sign-off's drc on each layout
   * - DR-22
     - The plan put the step from a state macro's supply stripes to M8 at
       about 2 mV. The 6 to 12 V6 arrays over the macro alone carry its
       15.7 mA at 2.7 to 5.4 mV, and a resistor mesh of the rail gives 4.3 mV
       for the step. V6 is the weakest link of both rails.
     - medium
     - The specification's budget now takes 4.3 mV for the step and sums to
       7.7 mV, against the trial's 8.8 mV. The margin to the 1.8% aim
       (11.3 mV at SS) covers the step.
     - trial analysis (runs/vss_rise.rst), the sign-off's IR check at SS, TT
       and FF (``make check-ir``)
   * - DR-23
     - The deck flags every V7 cut whatever its shape (V7.M8.AUX.2 looks for
       vertical M8 edges on a horizontal layer), 73,920 markers.
     - low
     - None, as DR-20: the sign-off counts the AUX.2 class as a stock one.
       Release 1.0's 29,168 V7 cuts passed its drc.
     - the sign-off's drc on each layout
   * - DR-24
     - The plan counted a bump site when its 18 um pad lies over the core. The
       southern VDD pads hang 0.32 um below the core, so by that wording VDD
       would have 6 sites, and a resistor mesh then reads 17.6 mV on VDD at the
       southern macros, over the limit at TT.
     - high (wording)
     - The analysis counts a site when its centre lies over the core and a
       strap of its rail passes under it, and feeds it on those straps within
       the core, so VDD has 9 sites. The specification now states that rule.
       No change of outline is needed.
     - ``make check-power-sources`` (sources from the floorplan), the
       sign-off's IR check
   * - DR-25
     - The disc of mean area for the spreading drop gives 3.2 mV on VSS, but
       the core's west corners lie 48 um from their VSS site, where a mesh
       with the same uniform load reads about 7 mV.
     - low
     - The specification gives the farthest points too. The worst point of
       the trial is the state macro at 8.8 mV.
     - trial analysis (runs/vss_rise.rst)
   * - DR-26
     - The plan says that the 2% belongs to this level alone, while the
       requirements share the IR limit between the levels of a hierarchy.
     - low
     - The specification now says that the chip grid's drop comes on top of
       the block's and that the 1.8% aim leaves 0.2% of the supply for it.
     - *Kaitaia-SCC Integration Notes*, section IR drop share
   * - DR-27
     - The plan said that M6 keeps every track outside its straps. A 0.288 um
       strap needs 0.072 um to a signal wire, so a pair blocks 13.25 of 84.4
       tracks per 5.4 um (16%).
     - low
     - Figure corrected in the specification. Global routing is judged with
       the grid in place.
     - global route of the first layout with the grid (runs/route_48_k.rst)
   * - DR-28
     - The table gave 4,042 crossings from M2 to M5 on VSS, while 110 VSS rails
       and 28 VSS straps allow at most 3,080.
     - none
     - No fault: the VSS rails are 0.54 um apart, 219 of them, and the count
       is read from the database.
     - database count in runs/vss_rise.rst
   * - DR-29
     - With the grid's halo equal to the cells' 2 um keep-out, the core's M5
       straps stopped at the edge of the row above each tag macro, so its rail
       met an M5 strap only every 21.6 um. Placement put a cluster of buffers
       there above way 0, and the trial read 2.18% on VDD.
     - serious
     - The grid's halo is 1 um, so that the row's rail meets every M5 strap.
       The trial then read 1.42% on VDD on the same placement.
     - trial analysis (runs/vss_rise.rst), the sign-off's IR check
   * - DR-30
     - With M5 pairs every 5.4 um, the channel between tag macros 1 and 2 kept
       one VDD strap, since the grid's halo cut the other. Placement put there
       the buffers that drive the tag macros' write data, one of them drawing
       104 uA in the trial, 3 um along its rail from the strap, and the trial
       read 2.41% on VDD and 2.11% on VSS at that buffer.
     - serious
     - M5 pairs every 2.7 um. The trial on the same placement then read 0.86%
       and 1.25%.
     - trial analysis (runs/vss_rise.rst), the sign-off's IR check at SS, TT
       and FF

The same review found sound the macros' loads (9.39 mA for a tag macro and
15.7 mA for a state macro at TT), the fit of every array in its crossing, the
640 nm width of every M6 and M7 shape, the M8 and M9 wide-metal spacing, the
M7 track share (14 to 15%), the tracks left in the 10.08 um channels between
macros (190 to 200 of 210 on M5, 131 to 144 of 157 on M7) and along the return
path, and the parity of the bump lattice. With no pad on M6 or M7 it found no
case of grid B's detours. The fix of DR-30 came after the review and doubles
the M5 pairs: they now take about 13% of the M5 tracks, and a 10.08 um channel
keeps about 180 of its 210 M5 tracks. Global routing of the layout judges it.

Writeback limit of release 1.2
==============================

The writeback limit (*Kaitaia-SCC Specification*, sections Writeback limit,
Throughput and Register file) was reviewed twice before the patch was written.
The plan's own review found WL-1 to WL-7. A second reviewer, who had no part in
the change, read only the requirements and the plan and found WR-1 to WR-10.
Each finding is listed with the run that covers it. Runs named ``+test=...``
are those of the patched copy's bench (``make wb-bench`` at commit e5bcf57; from
release 1.3 on they are runs of the project's bench), and the limit model
is that of *Kaitaia-SCC Protocol Models*, section Limit model. The routed
timing, equivalence, scan and frozen checks that some rows name need the
level ``scc_wb_limit``. Its figures below are from run wb-limit-c, the third
routed run of the ECO (runs/wb_limit_c.rst); run release-1.2 rebuilt the same
layout (runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - WL-1
     - Back-to-back walker ops at WB_LIMIT 1. A registered "below the limit"
       that leaves out the op ahead lets both allocate, and one that counts it
       puts a 6-bit add and compare after the allocation decision, about
       100 ps at SS on the deepest stage.
     - serious
     - The tracker registers *n* < *L*, *n* + 1 < *L* and *n* + 2 < *L* each
       cycle, and the allocation flop of the op ahead selects between them.
       Nothing is added after the allocation decision.
     - assertions ``limit_kept``, ``limit_free`` and ``limit_free_two`` in
       every run; ``+test=directed`` (limit_walk, at 1, 2 and 16); U stage
       into the changed endpoints +55.1 ps at SS in run wb-limit-c
       (``scripts/wb_paths.tcl``, -53.7 ps routed before the repair stage's
       swaps), and the level's slack check passes on it
   * - WL-2
     - Only the changed registers' cones are copied. The state macros keep
       release 1.1's write cone, so a walker op refused by the limit still
       writes its way clean and the release ends without its writeback.
     - serious
     - The ECO copies the fan-in cone of every changed endpoint: register
       inputs, the state macros' write enable, address and data, and outputs.
     - ``+test=directed`` (limit_release, every dirty sector at the fabric at
       *L* = 2); ``make wb-reference-check`` (every endpoint of the reference
       proved equal to the copy's netlist, 51 changed endpoints found by SAT
       that random words missed); the sign-off's equivalence on
       ``scc_wb_limit`` against the reference passes on run wb-limit-c's
       database (6 of 6 items)
   * - WL-3
     - At WB_LIMIT 1 the crossbar holds the reservation for a FILL that comes
       back needing no entry. The hold never ends, and the walker, which needs
       two free entries, never finishes the release.
     - serious
     - 1 acts as 2. A crossbar refusal records its line, and the hold ends when
       a FILL or WRITE to that line passes U needing no entry.
     - limit model (FILL replay that needs no entry, no deadlock);
       ``+test=directed`` (limit_fill_hold, limit_refused, limit_hot_set);
       ``+test=evictions`` (evictions at 1 and 2 against a release)
   * - WL-4
     - The sweep removes gates of the old allocation cone, and the frozen
       placement check counts each removed cell as moved.
     - serious
     - The ECO stage writes the removed cells, and the new flops for the clock
       tree, under ``except`` with a reason. The level's goals bound cells
       added and removed and keep cells moved at 0.
     - frozen and goals pass on run wb-limit-c (0 cells moved, 844 added,
       399 removed)
   * - WL-5
     - The new flops come in as plain flops after the chains were stitched,
       so full scan is lost.
     - minor
     - The ECO stage makes them scan flops and stitches each into a chain of
       its own clock, the longest chain growing by at most two.
     - hold in mode ``shift`` passes at every corner on run wb-limit-c
       (longest chain 647 flops); the scan shift simulation through every
       chain of its final netlist (``scripts/check_scan.sh``) passes
   * - WL-6
     - The count takes each response from its registered copy, so the reuse
       time is one cycle longer than a plain sum gives.
     - minor
     - The specification derives the drain figures with the registered
       response (reuse of 124 cycles, 15,900 cycles at *L* = 16).
     - ``+test=workload`` (FIGURE release_limit16_cycles, 15,934 against the
       goal of 16,377)
   * - WL-7
     - An APB reset during a CTRL write. The ``clk`` side acts on the request
       after the ``pclk`` side has reset its data, so a write of 3 can land
       as 1, or 48 as 0.
     - minor
     - The held index, direction and data have no reset and load only while no
       access is pending, so a write takes effect whole or not at all.
     - ``+test=reset_apb`` (an APB reset in every cycle of a CTRL write, CTRL
       read back after it)
   * - WR-1
     - At *L* = 2 a stream of replaying FILLs takes every freed entry and the
       walker is refused in every slot, so a release has no bound.
     - serious
     - Already handled: the reservation is held by whichever side was refused
       first, the walker included, and the limit refuses through it. The
       limit model finds no deadlock, and does not check fairness. Under a
       saturating FILL stream the walker gets an entry within one reuse
       (124 cycles) of a refusal, so a release of *W* dirty lines ends within
       16 + *W* (124 + 2 x 5) + 126 cycles, 1,214 for one set of 8 ways.
     - limit model; ``+test=directed`` (limit_refused, and limit_fill_stream:
       a FILL in every crossbar slot against a release of 8 dirty lines, which
       ended in 1,142 cycles with no idle slot; a walker refused whenever only
       one entry is left fails it)
   * - WR-2
     - A FILL refused during the walker's hold later finds a clean way and
       needs no entry. The crossbar's hold then lasts the rest of the release
       and costs the walker an entry (about 17,100 cycles at *L* = 16).
     - serious
     - The hold ends when an op to the recorded line passes U needing no
       entry. The rule also applies at WB_LIMIT 0 in the patched copy, which
       differs there from release 1.1.
     - assertion ``completed_not_refused``; ``+test=directed``
       (limit_fill_hold); limit model
   * - WR-3
     - A core reset alone returns WB_LIMIT to 0, no limit, while the
       neighbours keep traffic going.
     - serious
     - Not changed. A core reset returns CTRL to 0x0000_0003, as the change
       asks of every reset, so software must write WB_LIMIT again after a core
       reset. A write whose request is up when the core reset ends is carried
       out after it. An APB reset alone leaves CTRL as it was.
     - ``+test=reset_core`` (a CTRL write during a core reset and in the
       first cycle after it, idle and in mid-traffic); weakness listed
   * - WR-4
     - Bits of the field synchronized one by one can show a torn value, and a
       reset holding register can land the reset value.
     - serious
     - The field travels in the existing CTRL request and acknowledge
       handshake as one bundle from unreset held flops. The specification
       gives the bound on the old or new limit.
     - ``+test=reset_apb``; the sign-off's crossings check passes on run
       wb-limit-c
   * - WR-5
     - The copy synthesized with release 1.1's settings could bring banned
       cells (XOR2xp5, XNOR2xp5, xp33) into the ECO database.
     - serious
     - The frozen synthesis already excludes every xp cell. The ECO's own
       cells come from the updated kit's allowed list.
     - ``scripts/check_banned.py`` on run wb-limit-c's final netlist: 0
       banned of 44,469 instances
   * - WR-6
     - Copying the cones of the state macros' inputs re-places the whole U
       stage around locked cells, so WL-1 holds in the RTL and not in the
       layout. A comparison of netlists by name marks every endpoint changed.
     - serious
     - Endpoints are compared by function, with registers matched by name,
       not by text. The ECO trial at placement copied 573 cells and 72
       inverters for 202 changed endpoints and read +19.3 ps at SS.
     - run wb-limit-c: changed paths +18.0 ps at SS after the repair stage
       (-53.7 ps routed before its swaps), the U stage into them +55.1 ps. Run
       wb-limit-a had missed by 21.2 ps, because its stage timed the new nets
       without wires (runs/wb_limit_a.rst, section Correction)
   * - WR-7
     - The plan's 16,100 to 16,300 cycles at *L* = 16 is about one round trip
       high.
     - minor
     - The specification gives 15,900 cycles with reuse stated exactly, and
       the goal is that figure plus 3%.
     - ``+test=workload`` (15,934)
   * - WR-8
     - New ``pclk`` flops belong on the ``pclk`` chain, a swept flop must not
       break a chain, new sinks still count in insertion and skew, and
       equivalence runs in mode ``func``.
     - minor
     - The ECO stitches each flop into a chain of its own clock, sweeps no
       flop, and the clock check runs on the level.
     - run wb-limit-c: the sign-off's clocks check and ``check_clock.tcl``
       pass (insertion 259.9 ps, skew 56.5 ps at SS, macro clock pins
       included), and the scan shift simulation passes through every chain,
       the ``pclk`` chain of 84 flops among them
   * - WR-9
     - A write of 1 gives a limit of 2, and the read-back value is unstated.
     - minor
     - CTRL reads back the field as written. The register map gives the
       effective limit of each value.
     - ``+test=registers`` (ten values, 1, 16, 47, 48, 49 and 63 among
       them, written and read back)
   * - WR-10
     - A separate up and down counter could wrap on a response to an unused
       ID and stop every allocation.
     - minor
     - Already handled: the count of entries in use, as in release 1.1,
       changes on a response only when its ID names an entry in use.
     - ``+test=errors`` (error responses while capped)

Port faults of release 1.3
==========================

A reading of the ports against the AXI4 and APB rules and the reset rows of
*Kaitaia-SCC Interface* found PF-1 to PF-4 in the RTL, each with the failing
input worked cycle by cycle, and PF-5 in the kit update's script. Each fix was
reviewed against the drain rules of *Kaitaia-SCC Specification*, section Core
reset, and each test fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PF-1
     - A fabric holds ``axi_awready`` at 0 until ``axi_wvalid`` is 1, as
       AXI4 allows. The data path took a burst only after its address
       handshake, so ``axi_awvalid`` stayed 1, no sector was read, and every
       later writeback and fence waited behind the burst.
     - serious
     - A burst is handed to the data path when its address is loaded into
       the AW register, so its data may start before the address handshake
       and never before the address is presented.
     - ``+test=directed`` (a release toward such a fabric, memory checked);
       ``+test=random`` with seed 2 runs under it
   * - PF-2
     - A fabric takes a W beat in one cycle of 50. A core reset with 30 beats
       owed ended its drain on the 1,024-cycle timeout, ``axi_wvalid`` fell
       without its handshake, and the first beats after the reset completed
       the cut bursts at other lines' addresses.
     - serious
     - The timeout counter is cleared at every handshake on the write
       address, write data and write response channels, so only a fabric
       that makes no progress for 1,024 cycles ends a drain. Such a drain
       needs a reset of the fabric together with ``por_n``.
     - ``+test=reset_core`` (slow fabric); the fabric model's check that a
       valid and its payload hold until the handshake, in every run
   * - PF-3
     - A CTRL write whose APB completion falls up to six ``clk`` edges after
       the core flops leave reset is lost, because the request fell a
       ``pclk`` cycle before completion and the reset cleared the
       acknowledge. A read raced by a reset is carried out again and reloads
       the read data while ``pclk`` takes it.
     - serious
     - The request is held to the completion edge, the acknowledge is kept
       through the core reset, so each access is carried out once, and a
       write undone by the reset is applied again in the first cycle after
       it.
     - ``+test=reset_core`` and ``+test=power_up`` (CTRL writes and a
       counter read swept across a core and a power-on reset in steps of
       one ``clk`` cycle); assertions ``read_once`` and ``read_steady``
   * - PF-4
     - After a drain that ended on its timeout, or after a power-on reset
       without a reset of the fabric, the fabric answers old IDs at any later
       time, and after two such resets twice for one ID. The block ignores
       those responses, as specified, but a tracker assertion stopped the
       simulation on them.
     - minor
     - The checks count, for each ID, the bursts whose address was taken and
       whose response was owed when a core reset began, summed over every
       core reset, and accept that many responses with the ID at any time
       after it, because the fabric answers them ahead of any later burst
       with that ID. The response checks and the fence counters' checks stop
       only once such a response has been taken as that of an entry in use
       again (a listed weakness). The checks are left out of synthesis.
     - ``+test=reset_core`` and ``+test=power_up`` (part held_responses:
       responses held 1,400 to 5,000 cycles past a timed-out drain, and owed
       over a power-on reset; part twice_held: up to 20 IDs owed twice over
       two resets, answered in address order for each ID; then counters,
       ERR_STATUS, later writebacks and a release checked)
   * - PF-5
     - The kit update raised the layer RC of M1 to M7 but left the signal and
       clock wire estimates of the flow's RC script as installed, so stages
       that estimate wires from placement timed new nets at the old
       capacitance.
     - minor
     - Those estimates rise by 7.32%, the raise of the mean capacitance of
       M2 to M7, and the script stops when any capacitance of the file is
       left as installed.
     - ``make kit`` (its bad case, a layer RC line with its options in
       another order, must stop the script); the kit update ECO of runs
       release-1.3 and release-1.4
   * - PF-6
     - At power-on, the ``pclk`` request flop holds a random value until the
       APB reset, after its synchronizer, clears it at a ``pclk`` edge. The
       ``clk`` side leaves the power-on reset earlier and can carry out an
       access from that value and the random hold registers, a CTRL write
       among them, also with resets of the lengths that the Integration Notes
       allow. Found by the check ``read_once`` in ``make check-power-up``,
       not by a reading.
     - serious
     - ``presetn`` clears its synchronizer asynchronously, so the APB side is
       in reset before its first ``pclk`` edge, and the ``clk`` side carries
       out or replays no access until the end of the APB reset has passed a
       two-flop synchronizer into ``clk``. No order of the resets' release is
       needed.
     - ``+test=power_up`` (``por_n`` low 4 to 6 ``clk`` cycles and
       ``presetn`` 2 to 3 ``pclk`` cycles, drawn from the seed, then every
       register checked against its reset value); ``make check-power-up``
       (600 random starts; the RTL before the mend fails 7 of them, kept as
       the bad case ``tests/cases/power_up_apb_reset_plain.patch``)

Coverage by routed timing
=========================

The ready input paths of DR-6 and the whole of DR-10, DR-11 and DR-13 are
covered by timing the placed and routed design at the slow corner.
``scripts/review_paths.tcl`` reports the three groups. On the signed-off
layout of run route-48-i (``make signoff``, propagated clocks, SS, extracted
wires) it read +28.6 ps for the ready inputs (DR-6, ``axi_wready`` to the clock
gate enable of staging slot 0), +24.6 ps for the U stage (DR-10, to a state
macro's write data) and +515.9 ps from the tag macros to their parity registers
(DR-11); the whole sign-off passed the same layout. Release 1.0's run
release-1.0 rebuilt that layout from a clean checkout and read the same three
figures on it, and +20.5, +22.4 and +513.3 ps on its kit update ECO database,
the one handed off. Release 1.4's run release-1.4 read +26.7, +47.4 and
+437.1 ps on ``scc`` and +16.2, +27.1 and +431.0 ps on ``scc_eco``, the
database handed off. On the routed and
extracted design of run route-48-h it read +5.8 ps for
the ready inputs (DR-6, from ``axi_wready`` to a staging slot's clock gate
enable; sign-off read +13.4 ps for the same path), +39.1 ps for the U stage
(DR-10) and +527.4 ps from the tag macros to their parity registers (DR-11). On
run route-48-e it had read +48.6, +45.4 and +533.5 ps. On
the placed design of run route-48-d (ideal clocks, estimated wires) the same
script had read +68.2, +60.7 and +545.2 ps. Every path that touches a macro
rests on the typical-only macro model, so DR-10, which ends at a state macro's
write data, and DR-11, which starts at a tag macro's read data, remain
estimates. DR-7 is covered at the ``TRACKER_ENTRIES`` chosen at the first
synthesis. The other findings are
covered by the testbench runs and the two models named in the table, whose
results are kept with the run records.
