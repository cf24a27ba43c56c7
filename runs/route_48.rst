Clock tree and global route at 48 entries
=========================================

The placed database of run place-48-b went through the clock tree, repair at SS and FF together, and
global routing with repair, at eight threads.

The tree uses one x12 SLVT buffer for root, branches and leaves, with clock wires estimated on M5 and
buffers at most 40 um apart. The ten macros are taken off the clock net before the tree is built, because
the builder otherwise gives them a tree of their own clocked apart from the registers, and are hung back
on the register tree through two buffers each, landing about 10 ps before the registers' mean arrival.
With the macro clock pins included, insertion delay was 270.8 ps at SS and 188.0 ps at FF after the tree,
and skew 71.0 ps and 59.2 ps, against limits of 350 ps and 80 ps.

Straight after the tree, setup at SS was -48.1 ps (TNS -1,104 ps) and hold was -70.8 ps at SS and
-62.8 ps at FF, most of the hold misses being scan shifts between neighbouring flops on different
leaves. Repair left setup at +2.5 ps and hold at +7.2 ps (SS) and +4.9 ps (FF).

Global routing on M2 to M7 ended with no overflow and 22% of the resources used:

.. literalinclude:: route_48_congestion.txt

With routed wire estimates setup fell to -74.9 ps (TNS -1,617.5 ps), and repair at global route brought
it to +1.0 ps, with hold at +13.7 ps (SS) and +7.3 ps (FF). Insertion delay was then 277.7 ps at SS and
skew 70.9 ps. Detailed routing started from this database. Its first pass left 13,276 router markers,
most of them end-of-line keep-outs and rechecks on M2 and M3, and the later passes were reducing them
when this record was written.
