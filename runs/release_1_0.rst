Run release-1.0: make release on a clean checkout
=================================================

``make release THREADS=14 SIGNOFF_JOBS=12`` on a fresh clone of commit ebed15f, with ``build/`` an
empty folder under /var/cache, from 06:52 on 2026-12-21. Commit ebed15f holds the review's fixes:
the sign-off compares with the record, the thread count is pinned and stamped, the assertions wait
for the power-on reset, the ECO's repair stage works to its margin, and the estimates are marked.
``make release`` runs ``make signoff`` (every stage from the RTL to GDS, the sign-off of scc, the
project's checks, the kit update ECO with its sign-off, its checks and the hand-off views) and then
``signoff run --release`` on both databases, each into a folder of its own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - against route-48-i
   * - synthesis
     - 2 min 36 s
     - ``1_synth.v`` bit-identical
   * - floorplan and grid
     - 26 s and 1 min 1 s
     - both databases bit-identical
   * - global placement and placement
     - 7 min 0 s and 1 min 54 s
     - both databases bit-identical
   * - clock tree
     - 4 min 41 s
     - database bit-identical
   * - global route
     - 22 min 12 s
     - the same report; the same cells, masters, places and nets in the same order, and the same
       route guides, while 19.4 million bytes of the database differ (route-48-j's global-route
       database also differed from route-48-i's)
   * - detailed route
     - 3 h 47 min (router 3 h 44 min)
     - the same markers after every pass (18,221, 2,670, 1,730, 61, 5, 5 and 0), the same wire
       length (342,297 um) and via counts
   * - repair stage
     - 2 min 24 s
     - the same 57 swaps (``eco_swaps.txt`` identical): round 0 took 9 endpoints under 0 ps and
       57 cells, and round 1 found no endpoint under 5 ps at +10.0 ps; the same timing report, with
       the new line ``endpoints under the setup margin after the swaps: 0``
   * - final
     - 2 min 34 s
     - ``6_final.def`` identical but for its header, ``6_final.v`` bit-identical, the same final
       timing report; the GDS differs in 678 bytes and is identical in content by KLayout's
       layout comparison (``LayoutDiff``)

Global placement and global route took 2 min 26 s and 1 min 32 s longer than in route-48-i, while two
sign-off runs and a CI run shared the machine with them. Detailed routing took 3 h 44 min in the
router's count against 3 h 16 min. Its first three passes took 48 min 44 s, 1 h 6 min 17 s and 48
min 15 s (35 min 49 s, 55 min 38 s and 44 min 19 s in route-48-i); a sign-off run at three jobs
shared the machine until 08:49, and the third pass ran alone and still took 9% longer. The later
passes took the same time within a minute.

The layout is route-48-i's: the same cells, places, masters, wires and vias in the DEF, and the same
netlist. The binary databases from global route on differ from route-48-i's in part of their bytes,
as route-48-j's did, while holding the same cells, nets and route guides in the same order.

Sign-off
--------

``make signoff`` reached ``signoff run signoff/scc.toml`` at 11:24, which the end of this session
cut off. The ECO, its sign-off, the project's checks, the hand-off views and both runs at the
release bars had not run.
