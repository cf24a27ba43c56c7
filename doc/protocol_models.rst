===========================
Kaitaia-SCC Protocol Models
===========================

The coherence protocol of ``scc`` is checked by three Murphi models at the
smallest size at which requests collide. The message model follows the
messages between the crossbar requester, the lookup, the walker, the writeback
tracker, the fabric and memory, and carries out each crossbar op whole. The
pipeline model follows the lookup pipeline edge by edge, with the tables,
stalls and bypasses of *Kaitaia-SCC Specification*, section Hazards, and
nothing else. The limit model follows the U stage edge by edge with the
writeback limit of release 1.2 and the entry reservation that the limit acts
through. All three are explicit-state models for rumur. ``make model`` builds
and runs them from the repository root and fails when a property fails, a
cover point is never reached, or the checker cannot run or takes longer than
five minutes. The generated verifiers and their logs are placed in
``build/model``.

Message model
=============

The model holds one set of the slice. A crossbar op is answered in the step in
which it is accepted, so the message model has no pipeline timing. The
requester sends WRITEs to any line under either scope, replays a WRITE that was
answered with retry or as a miss, and sends a release or an acquire of either
scope on the fence port. It keeps the obligations of *Kaitaia-SCC Interface*,
section Requests that meet: a release of scope *s* is sent only when no WRITE
of *s* waits for its replay, and at most one WRITE is outstanding.

The requester keeps at most one remote miss, of any line that is neither
present nor pending and under either scope. Memory is read when the miss
starts, and the FILL_REMOTE carries that data. It can be sent at any later
step, is sent again after a retry, and ends the miss when it is accepted. The
requester can also discard the miss, and a later miss of the line reads memory
again. The other die writes the line of the outstanding miss once per run,
with the next version, and releases it under the miss's scope. An acquire of
that scope sent after this release must make the new version visible. The
requester sends an acquire of scope *s* only when no remote miss of *s* is
outstanding, as *Kaitaia-SCC Interface*, section Fences, requires.

A FILL that finds neither an invalid nor a clean way free of entries answers
retry. It allocates a writeback for the lowest dirty way that no entry holds and
invalidates that way, unless the set already has an invalid way held by an
entry without its response, in which case it allocates nothing.

The walker handles one fence at a time. A release records the ways dirty under
its scope, and an acquire invalidates the clean ways of its scope and records
the dirty ones. Each walker op then writes back one recorded way under the
entry reservation of *Kaitaia-SCC Specification*, section Writeback tracker.
The walk ends when no way is recorded, the epoch of the scope flips, and the
fence completes when the old epoch's counter is zero.

A tracker entry is allocated in U and sends its address and data in one step,
reading the data banks at that step. The fabric commits the bursts of
different IDs in any order and answers each with OKAY or with an error. A
writeback of another set takes an entry and a scope and carries no data, so
that traffic elsewhere in the slice competes for entries and keeps allocating
writebacks of the fence's scope.

Every copy of a line's data carries the line it belongs to and a version. A
WRITE gives the line the next version. When a release of scope *s* is
accepted, the requester's last version of each line under *s* is noted, and
memory must hold that version or a newer one when the release completes,
unless the release reports a write error for it. A cached copy older than the
other die's write is allowed until an acquire of the release's scope, sent
after that release, completes. From then on, a valid way that holds the line
under that scope must hold that version or a newer one, which is what a READ
hit would return.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - sets, ways
     - 1 set of 2 ways
   * - lines
     - 3, all of the same set and all remote
   * - tracker entries
     - 2
   * - scopes
     - 2
   * - data
     - one sector per line, versions 0 to 2, a WRITE at version 2 writes 2
       again
   * - WRITEs per run
     - 2
   * - writebacks of other sets per run
     - 1
   * - error responses per run
     - 1
   * - remote misses
     - 1 outstanding, any number per run
   * - writes and releases on the other die per run
     - 1

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - property
     - failure
     - finding
   * - fill overwrites dirty data
     - a FILL installs into a valid dirty way
     - DR-1
   * - writeback carries another line
     - a burst takes its data from a way that a FILL has refilled
     - DR-1
   * - a valid line holds the latest write
     - a cached line lacks the last WRITE that hit it, for example after a
       FILL installed data older than a writeback in flight
     - DR-1, DR-3
   * - one writeback per line
     - two entries without a response hold one line or one way
     - DR-3
   * - memory goes back
     - a commit writes an older version than memory holds
     - DR-3
   * - release completes before its data is in memory
     - memory is older than a WRITE of the scope sent before the release
     - DR-4
   * - acquire leaves remote data valid
     - a line of the scope that was valid at the acquire and was not written
       since is still valid at completion
     - none
   * - write error not reported
     - an error response to a burst that the release waits on leaves
       ``fence_done_error`` low
     - DR-9
   * - release waits only for its own epoch
     - a release cannot complete although every entry allocated before its walk
       ended has its response
     - DR-2
   * - counts match entries, epoch reused before its count is zero
     - a counter disagrees with the entries of its scope and epoch
     - DR-2
   * - walker is not starved of entries, crossbar is not starved of entries
     - one side is refused for want of an entry a third time although entries
       were freed between its refusals
     - DR-7
   * - aw on an id in use, b for an idle entry, b without a burst
     - a message that its receiver does not expect in its state
     - none
   * - fence completes (liveness)
     - a state from which no fence can complete
     - DR-2
   * - a read hit sees the releases that an acquire made visible
     - after an acquire of scope *s* completes, a valid way of scope *s* holds
       a line older than the other die's release of *s* that preceded the
       acquire
     - DR-16
   * - remote miss starts at most one victim writeback
     - the FILL of one miss allocates a second victim writeback
     - DR-18

The model also stops on a state without any enabled rule.

Pipeline model
==============

One rule is one clock edge, named after the op accepted at that edge. The tag
macros and the state macro are held as words. A macro read made at the edge of
a write returns the old word. Each op passes A, T and U as in the pipeline
table of the specification. The one write history register is merged in T and
again in U. A FILL writes its tag word at the end of U, no op is accepted at
the second edge after a FILL, and the op one behind a FILL in the same set
takes the filled way's tag from the FILL. A FILL that writes back a dirty
victim invalidates it, and allocates nothing while an invalid way of the set is
busy. T compares with the tracker entries
and the allocation register, and U compares with the allocation of the op just
ahead through the op's own tag compare. U takes a free entry other than the one
in the allocation register.

One set is followed in full. FILLs and WRITEs of another set pass through the
pipeline only to take their slots, write the history register with another set
and take a tag port. Walker ops write back a way of the followed set at any
time. A release is reduced to its end: the epoch flips once no walker op is in
the pipeline, and the fence completes when the old epoch's counter is zero,
tested from one cycle after the flip.

The check is made in U. At that point the macros hold the effect of every
earlier op, so the merged state word, every tag that U uses and the tracker
match must equal what the macros and the tracker hold at that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - sets, ways
     - 1 set of 2 ways, and ops of one other set
   * - lines
     - 3 tags in the followed set
   * - tracker entries
     - 2
   * - scopes, epochs
     - 1 scope, 2 epochs
   * - state per way
     - valid and dirty

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - property
     - failure
     - rule
   * - state read misses an earlier write
     - the merged state word differs from the state macro
     - hazard 1
   * - lookup uses a tag that was not read
     - a valid way's tag read was taken by a FILL
     - hazard 2
   * - tag read misses an earlier fill
     - a valid way's tag differs from the tag macro
     - hazard 2
   * - writeback match misses an entry, way match misses an entry
     - an entry without its response, or an allocation in flight, is not seen
     - hazards 3 and 4
   * - fill victim is dirty or busy
     - a FILL installs into a dirty way or a way held by an entry
     - hazard 4, DR-1
   * - allocation to a busy entry, one entry per line and way
     - an entry is given twice, or two entries hold one line or one way
     - DR-3
   * - release done with an entry of its epoch, release done with an
       allocation of its epoch in flight
     - the fence completes before every allocation of its epoch has its
       response
     - DR-2

Limit model
===========

The limit model checks the writeback limit of release 1.2 (CTRL.WB_LIMIT) and
the entry reservation between the crossbar and the walker, as given in
*Kaitaia-SCC Specification*, sections Writeback tracker and Writeback limit.
One rule is one clock edge, named after the op in U at that edge. The model
holds the op in U, the allocation register of the op ahead, the tracker entries, the
registered limit and the reservation registers. Stages A and T are left out.
U reads the state and tag macros and the tracker directly, which the pipeline
model shows to equal what U merges from the stages before.

The tracker has three entries. WB_LIMIT takes the values 0, 1 and 2, which
give a limit of 3 (the tracker's size) and of 2 for both 1 and 2, so the limit
binds while a physical entry is free. CTRL is written at any time while traffic
runs. The limit that U uses is registered at the edge after CTRL loads, and U
selects "one below the limit" and "two below the limit" with the allocation
register of the op ahead from the count of entries without their response. A
lowering from 3 to 2 with three entries in use gives the case of a limit below
the entries in use.

One set of two ways and three lines is followed in full. The requester keeps
one outstanding miss and replays its FILL until the FILL installs or finds the
line present, or it discards the miss. It sends WRITEs that need no entry and
WRITEs of another scope, which need an entry when they hit a dirty line and are
replayed after a retry. It keeps one WRITE per line outstanding and sends no
WRITE of the line of its outstanding miss. A second set holds one line whose
FILL is refused for want of an entry or not, and whose replay may need an
entry or may find a clean way. A release records both ways of the followed set,
its walker ops write back the recorded dirty ways one at a time, and the walk
ends when no way is recorded. After the rule "traffic stops" the requester only
replays what it still waits for and CTRL is no longer written.

The crossbar's hold follows the release 1.2 rule. Every crossbar op refused
for want of an entry loads the record with its line. A crossbar FILL or WRITE
of the recorded line that passes U with no entry and no retry ends the
crossbar's hold, and clears its claim while the walker holds the reservation.
A FILL whose replay finds a clean way is such an op. The model compares whole
tags, where the block compares the set and nine tag bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - sets, ways
     - 1 set of 2 ways, and one line of another set
   * - lines
     - 3 tags in the followed set
   * - tracker entries
     - 3
   * - limit
     - 3 or 2, from WB_LIMIT 0, 1 and 2
   * - scopes, epochs
     - 1 scope, 2 epochs
   * - state per way
     - valid and dirty

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - property
     - failure
     - finding
   * - allocation at the limit
     - an op allocates while the entries in use, with the allocation of the op
       ahead, have reached the limit that it reads
     - WL-1
   * - entries in use exceed the limit
     - more entries are in use than the limit allows, other than after a
       lowering and before the excess has drained
     - WL-1
   * - crossbar hold without a waiting op
     - the crossbar holds or waits for the reservation while no refused op of
       the recorded line still needs an entry, unless the requester discarded
       that miss
     - WL-3
   * - walker is not starved of entries, crossbar is not starved of entries
     - a side is refused for want of an entry a third time although the other
       side was given an entry after each of its refusals
     - DR-7
   * - walk ends with a dirty way not written back
     - a way that was dirty when the release started has no writeback when
       the walk ends, for example because a walker op refused by the limit
       cleaned it
     - WL-2
   * - release completes (liveness)
     - a state from which the release cannot complete
     - WL-3
   * - crossbar ops get through (liveness)
     - a state from which the outstanding FILL or WRITE cannot complete
     - WL-3
   * - allocation to a busy entry, one entry per line and way, release done
       with an entry of its epoch, release done with an allocation of its epoch
       in flight
     - as in the pipeline model
     - DR-2, DR-3

The liveness properties of rumur require that the goal can be reached from
every reachable state. The requester can stop at any point, so the check covers
every state in which traffic stops with the limit fixed, and a deadlock that
only more traffic or a new limit could end is reported.

Three points were settled while the model was written, and the specification
states them. Every refusal of a crossbar op for want of an entry loads the
record, also while the walker holds the reservation, so a hold that passes to
the crossbar carries the last refused line. While the walker holds the
reservation, an op of the recorded line that passes with no entry clears the
crossbar's claim as a crossbar op given an entry does (C11). An op answered
with retry for another reason, such as a busy way or a pending line, neither
ends the hold nor loads the record. The crossbar's count for the starvation
check restarts when its hold ends on an op that needs no entry, because that
op then counts as served. Counted from its first refusal instead, the crossbar
can lose its turn to the walker while a second refused op of its own still
waits (C12), which the specification accepts.

Results
=======

The three models pass with the rules given below. The time is the verifier's
own figure on four threads, from ``make model``. The message model and the
limit model spend most of their time proving their liveness properties, which
run on one thread.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 2,711,824
     - 13,722,436
     - 102 s
     - pass, 10 of 10 cover points reached
   * - pipeline
     - 725,674
     - 6,327,730
     - 13 s
     - pass, 5 of 5 cover points reached
   * - limit
     - 1,916,442
     - 17,687,700
     - 119 s
     - pass, 7 of 7 cover points reached

Before the remote miss and the other die were added, the message model allowed
three WRITEs and two writebacks of other sets per run and passed with 3,057,236
states in 229 s. With the remote miss at that size it grew past 60 million
states in 15 minutes, so both bounds were lowered by one. Every cover point is
still reached.

The first pipeline model followed the pipeline as first planned, with a
two-entry write history merged in U and the tag bypass for both ops behind a
FILL. It produced counterexamples C1 and C2 below. With C2 fixed and C1 fixed
by answering the blocked op with retry, that version passed with 4,161,326
states in 146 s. The specification then took the empty slot for C1 and one
history register merged twice, and the model was changed to match.

To show that the checks can fail, each of the following variants was run once
with one rule removed. None is kept in the repository. Every one stopped at the
property shown. The last two were run on the present message model, the
others on the version before the remote miss was added.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - variant
     - property reported
     - states
   * - pipeline, no merge with the history in U
     - state read misses an earlier write
     - 2,812
   * - pipeline, no merge with the history in T
     - state read misses an earlier write
     - 6,755
   * - pipeline, history merged without the set compare
     - state read misses an earlier write
     - 3,051
   * - pipeline, no empty slot after a FILL
     - lookup uses a tag that was not read
     - 11,467
   * - pipeline, no tag bypass
     - tag read misses an earlier fill
     - 4,254
   * - pipeline, T match without the allocation register
     - way match misses an entry
     - 33,330
   * - pipeline, U without the allocation of the op ahead
     - writeback match misses an entry
     - 15,283
   * - pipeline, counter tested at the flip
     - release done with an allocation of its epoch in flight
     - 28,943
   * - message, no epoch flip (one counter per scope)
     - release waits only for its own epoch
     - 82
   * - message, a busy invalid way taken as FILL victim
     - writeback carries another line
     - 13,492
   * - message, a busy clean way taken as FILL victim
     - writeback carries another line
     - 16,899
   * - message, FILL of a line with a writeback in flight accepted
     - a valid line holds the latest write
     - 3,028
   * - message, requester sends a release before its retried WRITE
     - release completes before its data is in memory
     - 1,261
   * - message, scope change without writeback of the old sectors
     - release completes before its data is in memory
     - 5,820
   * - message, error response not flagged
     - write error not reported
     - 33,774
   * - message, reservation for the crossbar only
     - walker is not starved of entries
     - 669,812
   * - message, no reservation for the crossbar
     - crossbar is not starved of entries
     - 1,288,295
   * - message, acquire sent with a remote miss of its scope outstanding
     - a read hit sees the releases that an acquire made visible
     - 6,434
   * - message, FILL victim left valid and clean, no wait for an invalid busy
       way
     - remote miss starts at most one victim writeback
     - 22,696

The limit model was run in the following variants, each once and on one
thread. None is kept in the repository. The release 1.1 rule ends the
crossbar's hold only when a crossbar op is given an entry. "WB_LIMIT 1 taken
literally" gives a limit of 1 for the field 1. Where the check for a hold
without a waiting op would stop the run first, it was removed to reach the
liveness property.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - variant
     - result
     - states
   * - terms without the allocation of the op ahead
     - allocation at the limit (C7)
     - 207
   * - release 1.1 rule, WB_LIMIT 1 taken literally, no discarded miss, no
       check for a hold without a waiting op
     - release completes violated (C8)
     - 3,023,316
   * - release 1.1 rule
     - crossbar hold without a waiting op (C9)
     - 472
   * - release 1.1 rule, no discarded miss, no check for a hold without a
       waiting op
     - pass, in 227 s
     - 2,072,412
   * - release 1.2 rule, WB_LIMIT 1 taken literally
     - release completes violated (C10)
     - 2,768,442
   * - release 1.2 rule, WB_LIMIT 1 taken literally, no discarded miss
     - pass, in 212 s
     - 1,834,968
   * - check for a hold without a waiting op without the exception for a
       discarded miss
     - crossbar hold without a waiting op (C10)
     - 27,864
   * - an op of the recorded line that passes while the walker holds the
       reservation leaves the crossbar's claim
     - crossbar hold without a waiting op (C11)
     - 11,211
   * - crossbar's starvation count kept across the end of its hold on an op
       that needs no entry
     - crossbar is not starved of entries (C12)
     - 822,966

The release 1.1 rule is therefore free of deadlock at a limit of 2 but keeps a
hold that no longer serves an op, and it deadlocks at a limit of 1. The release
1.2 rule removes that deadlock, but a miss that the requester discards leaves
its hold in place, and at a limit of 1 the walker then waits for ever. A field
of 1 therefore acts as 2 with either rule.

Design rules from the models
============================

The models needed the following rules. Each is part of the specification or of
the interface.

#. No op is accepted at the second edge after a crossbar FILL, whatever the
   FILL's result, and the walker does not take that slot (C1).
#. The history register holds the state word written at the last edge with its
   set and, for a FILL, the way and tag. T and U each take it in place of their
   word when the sets match. The op one behind a FILL in the same set takes the
   filled way's tag and match from it.
#. The T-stage tracker match also compares with the allocation register, and U
   compares with the allocation of the op just ahead. The tracker's free index
   excludes the entry in the allocation register.
#. An entry records the epoch of its scope as read in U. The epoch flips only
   after the walker's last op has left U, and the old epoch's counter is first
   tested one cycle after the flip (C2).
#. Crossbar ops and walker ops share the free entries under one reservation,
   first refused first served. The holder's side allocates from any free entry,
   the other side only while at least two are free, and the reservation passes
   to the other side if that side was refused during the hold (C3).
#. A walker op on a recorded way whose entry has no response yet does nothing
   and comes back to the way, and this is not a refusal for want of an entry. A
   recorded way that no longer matches the fence is dropped, and this ends the
   walker's hold on the reservation.
#. An entry reads the data banks when its burst is sent. A way held by an entry
   without its response is therefore never a FILL victim, even when it is
   invalid or clean.
#. An error response sets the error flag of the entry's scope and epoch, and
   the fence that waits on that epoch reports it. The line stays clean and the
   burst's data is lost.
#. The requester sends a release of scope *s* only when every WRITE of *s* it
   sent has been answered, no retried WRITE of *s* waits for its replay and
   every WRITE miss of *s* has been completed. It keeps one WRITE per line
   outstanding, and its FILL data is read from memory after the miss answer.
#. An acquire of scope *s* covers the lines that have scope *s* when the walker
   visits them. A line retagged by a WRITE of another scope is left valid (C4).
#. The requester completes or discards every outstanding remote miss of scope
   *s* before it sends an acquire of scope *s*, and a discarded miss reads
   memory again after the acquire has been sent (C5).
#. A FILL victim is invalidated when its writeback is allocated. While a way of
   the set is invalid and held by an entry without its response, a FILL that
   finds no invalid or clean way free of entries answers retry and allocates
   nothing. A miss therefore waits for at most one victim writeback, and WRITEs
   to the victim line cannot dirty it again while the writeback is in flight
   (C6).
#. The tracker registers the limit terms for both outcomes of the op ahead, and
   U selects them with the allocation register of that op (C7).
#. WB_LIMIT 1 acts as 2, so that a side holding the reservation never keeps
   the other side from the only entry under the limit (C8, C10).
#. Every crossbar op refused for want of an entry loads the record of its line.
   A crossbar FILL or WRITE of the recorded line that passes U with no entry
   and no retry ends the crossbar's hold, and while the walker holds the
   reservation it clears the crossbar's claim to it (C9, C11).

Counterexamples and directed tests
==================================

Each counterexample is a directed testbench case. Edges are those of the
crossbar acceptance, as in *Kaitaia-SCC Interface*, section Conventions.

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - id
     - found by
     - op sequence
     - expected outcome
   * - C1
     - pipeline model, first version
     - Line Y is valid in way *w* of set 40. A FILL_LOCAL of line X in set 12
       is accepted at edge *k* and installs into way *w*. A READ of Y is
       presented from edge *k*\+1 on, and a READ of X is presented at edge
       *k*\+1 in a second run.
     - ``xbar_req_ready`` is 0 at edge *k*\+2. The READ of Y is accepted at
       edge *k*\+1 or *k*\+3 and hits way *w*. The READ of X at edge *k*\+1
       hits way *w*.
   * - C2
     - pipeline model, first version
     - FILL_LOCAL of L, then WRITE of L under scope *s*, with no other line
       dirty under *s*. A release of *s* is accepted. The fabric holds the
       response to L's burst for 200 cycles.
     - ``fence_done_valid`` rises only after the response to L's burst has
       been received.
   * - C3
     - message model, with the reservation for the crossbar only
     - Every entry is held by writebacks of scope 0. A release of scope 1 is
       accepted with dirty lines of scope 1. The crossbar keeps sending FILLs
       into sets whose ways are all dirty and WRITEs that change the scope of
       dirty lines.
     - The release completes while the traffic continues, and writebacks of
       the walk keep appearing among the write addresses while the tracker
       stays full.
   * - C4
     - message model, first acquire check
     - FILL_REMOTE of L under scope 1, WRITE of L under scope 1 (sector 0).
       An acquire of scope 1 is accepted. Before the walker reaches L's set, a
       WRITE of L under scope 0 (sector 1), and after the walker has passed the
       set, a WRITE of L under scope 1 (sector 1).
     - The acquire completes with L valid. A READ of L after the completion
       hits, and sectors 2 and 3 hold the data of the FILL. The sectors dirty
       under scope 1 before the acquire have been written back.

   * - C5
     - message model, acquire sent with a remote miss outstanding
     - READ of remote line X under scope 1 misses, and memory is read. The
       other die then writes X and releases scope 1. An acquire of scope 1 is
       sent with the miss outstanding. The FILL_REMOTE of X is accepted while
       the walk runs, after X's set has been passed, with the old data. The
       acquire completes and a READ of X follows.
     - With the requester obeying the rule, the FILL is accepted before the
       acquire and the walk invalidates X, or the miss is discarded and the
       new read returns the other die's data. The READ of X returns the other
       die's data or misses.
   * - C6
     - message model, FILL victim left valid
     - Set with both ways dirty. A FILL_REMOTE of Z allocates a writeback of
       way 0, which stays valid and clean, and retries. Before the response,
       the replay allocates a writeback of way 1. A WRITE hit on way 0 in this
       interval would dirty it again.
     - The first FILL invalidates way 0 and retries. Replays retry without an
       allocation until the response, a WRITE of way 0's line is answered with
       retry, and the next replay installs Z in way 0.
   * - C7
     - limit model, terms without the allocation of the op ahead
     - WB_LIMIT 1, and in a second run 2, with the tracker empty. Three FILLs
       into different sets whose ways are all dirty are accepted at
       consecutive edges. A second case sends back-to-back walker ops of a
       release over dirty lines at the same limits.
     - The first two FILLs allocate writebacks and the third is answered with
       retry. STATUS.TRACKER_USED and the write addresses without a response
       never exceed 2.
   * - C8
     - limit model, release 1.1 rule, WB_LIMIT 1 taken literally
     - WB_LIMIT 1 and a release over dirty lines of several sets. While the
       walker holds the reservation, a FILL into a set whose ways are all dirty
       is refused for want of an entry. The walk writes back a way of that set
       and its response arrives, so the replayed FILL installs there without
       an entry. The crossbar then sends nothing more.
     - The release completes within its walk plus one round trip. After the
       replay the walker's next writeback is allocated while another entry is
       in use.
   * - C9
     - limit model, release 1.1 rule
     - WB_LIMIT 2, and in a second run 16. A FILL is refused for want of an
       entry and takes the reservation. Its replay finds a clean way and
       installs. A release of a fully dirty slice follows with no other
       traffic.
     - At WB_LIMIT 2 two bursts are in flight during the walk. At WB_LIMIT 16
       the release takes no longer than ``release_limit16_cycles`` without
       the FILL.
   * - C10
     - limit model, release 1.2 rule, WB_LIMIT 1 taken literally
     - WB_LIMIT 1. During a release a FILL is refused for want of an entry,
       and the requester discards the miss and sends no further request.
     - The release completes. Until a FILL or WRITE of that line passes, the
       walker allocates only while no entry is in use.
   * - C11
     - limit model, claim kept while the walker holds the reservation
     - WB_LIMIT 2 and a release over dirty lines. The walker is refused and
       holds the reservation. A FILL into a set whose ways are all dirty is
       refused, and its replay finds a clean way and installs. The walker is
       then given an entry.
     - The reservation does not pass to the crossbar. The next walker
       writeback is allocated while one entry is in use.
   * - C12
     - limit model, crossbar's starvation count kept across its hold
     - WB_LIMIT 2 and a release over dirty lines. While the walker holds the
       reservation, a WRITE that changes the scope of a dirty line is refused
       for want of an entry, then a FILL of another set is refused. The FILL's
       replay installs without an entry, which ends the crossbar's hold while
       the WRITE still waits.
     - The walker may take the next free entry and the WRITE is refused again.
       The replayed WRITE takes or waits for the reservation, is given an
       entry and completes, and the release completes.

C5 is the shortest trace. A further run of that variant, with FILLs held back
while a fence runs, stopped at the same property after 5,331 states, with the
FILL accepted after the acquire had completed. C4 was found by an acquire check at line level, which failed because the line
was valid at completion. The model holds one sector per line, and the two
WRITEs overwrite that sector, so no stale data stays in the model. The check
was therefore reduced to lines that no WRITE has overwritten since the
acquire. With four sectors the unwritten sectors keep the remote data, which
*Kaitaia-SCC Specification*, section Operations, states as the scope rule of a
partly written line.

What the models leave out
=========================

* Sectors. The message model has one sector per line, so partial masks, WSTRB
  and the scope rule of a partly written line (C4) are not checked.
* Bounded traffic. The message model allows two WRITEs, one writeback of
  another set, one error response and one write on the other die per run, and
  one remote miss at a time. Any number of FILLs, fences and
  replays is allowed, and a WRITE at the top version writes the same value
  again, so a lost write is seen only while versions still differ.
* Local lines, replacement order and READ. Every line in the message model is
  remote, and a local line differs only in being skipped by acquires. The
  victim among clean or dirty ways is the lowest-numbered one instead of the
  oldest. READ changes nothing and its check is the invariant that a valid
  line holds the latest write.
* Timing in the message model. Ops are atomic at U, the walker takes no slots,
  the snapshot, the queue of recorded sets and the walker's slot share are not
  modeled, and bursts send AW and W in one step.
* The pipeline model follows one set and one scope. WRITEs that change a
  line's scope, acquires, stamps and parity are not in it, and walker ops come
  at any time rather than from a walk.
* The other die writes only the line of the outstanding remote miss, under the
  miss's scope, and never a line that this die holds dirty or has in flight.
  A copy filled under another scope than the release's is not checked, because
  an acquire of the release's scope need not remove it. The memory read of a
  miss is one step, so a read in flight across the acquire is treated as read
  before it.
* Starvation of a FILL by WRITEs (C6) is checked only through the bound of one
  victim writeback per miss. The liveness property of rumur requires that some
  continuation reaches the goal, and with WRITEs that can stop that holds under
  either FILL rule, so the starvation itself cannot be stated as liveness
  without constraining the fabric's responses.
* No model has the data path (ECC, beat staging), the register file, the
  core reset drain or the state clear after reset.
* The limit model has no A and T stages, so the empty slot after a FILL, the
  walker's share of the slots and the timing of its queue are not in it. Ops of
  either side reach U in any order, which allows more sequences than the block
  does.
* The limit model compares whole tags with the record, so the early end of a
  hold by another line with the same set and nine tag bits is not checked.
* Limits other than 2 and the tracker's size, the fields from 3 up, the path
  of a CTRL write from the APB port and an APB reset during that write (WL-7)
  are not in the limit model. It follows one scope, so a WRITE of another scope
  is a WRITE hit on a dirty line that needs an entry and leaves the line dirty,
  and its release covers one set.
