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
     - same report; same cells, masters, places and nets in the same order, and the same route
       guides, but 19.4 million bytes of the database differ (route-48-j's global-route database
       also differed from route-48-i's)
   * - detailed route
     - from 07:32
     - 

Global placement and global route took 2 min 26 s and 1 min 32 s longer than in route-48-i, while two
sign-off runs and a CI run shared the machine with them.
