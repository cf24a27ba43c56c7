Clock skew and scan hold
========================

Run route-48-d left the ``clk`` tree at 92.1 ps of skew at SS after the tree, macro clock pins
included, against the 80 ps limit. A dump of every sink's arrival at SS after the tree (7,100 clock
pins on 655 leaf nets) showed a tail at both ends:

.. code-block:: text

   earliest   clknet_1_1__leaf_walker.summary_group[33].gate.gated_clk    7 sinks  189.4-189.6 ps
              clknet_2_3__leaf_regs.counters[0].counter_clk               7 sinks  192.2-192.5 ps
   latest     clknet_2_0_0_tracker.entries[39].entry_clk                 15 sinks  261.3-281.5 ps
              clknet_leaf_46_clk_regs                                    12 sinks  265.6-266.8 ps

The tree builder balances a gated branch as one sink group and left the walker's summary and visit
groups and the counter groups behind their clock gates about 90 ps ahead of the latest tracker entry.
The latest sinks are a different case: each tracker entry has one clock gate, and the entry's flops
stand next to the logic that reads them, up to 50 um apart, so that a leaf of an entry spreads by
20 ps or more on its own wire.

Two changes went into the tree stage. First, every leaf net whose earliest sink lies more than 65 ps
ahead of the clock's latest sink at SS gets a buffer ahead of its leaf driver, in up to three rounds
(flow/lib/clock_balance.tcl). Second, each scan chain keeps its flops but is regrouped so that the flops
of one leaf follow each other (flow/lib/scan_reorder.tcl). Most hold misses after the tree had been
scan shifts between chain neighbours on different leaves, and the regrouping leaves 1,361 hops between
leaves in place of about 7,100.

.. list-table::
   :header-rows: 1

   * - after the tree (SS unless noted)
     - route-48-d
     - route-48-e
   * - leaves delayed
     - none
     - 103 (65 and 38 in two rounds)
   * - insertion delay
     - 281.5 ps
     - 281.4 ps
   * - skew, SS / FF
     - 92.1 / 69.4 ps
     - 64.8 / 51.2 ps
   * - setup before repair
     - -25.2 ps
     - -47.3 ps
   * - hold endpoints before repair, hold buffers inserted
     - 2,262, 3,276
     - 811, 1,851
   * - setup and hold after repair (hold at FF)
     - +16.5, +4.6 ps
     - +5.9, +5.0 ps

With global-route wires the skew of route-48-e rose to 82.2 ps at SS (71.2 ps at FF), where route-48-d
had added 3.5 ps. The latest sinks were tracker-entry leaves again, now spreading by up to 35 ps:

.. code-block:: text

   clknet_2_1_0_tracker.entries[6].entry_clk   11 sinks  263.9-299.2 ps  over 52 x 36 um, driver at a corner
   clknet_2_3_0_tracker.entries[34].entry_clk  10 sinks  268.7-291.1 ps  over 56 x 18 um

Run route-48-f gave every leaf whose placement estimate spread by more than 10 ps a second driver of
the same cell among its later half of sinks (75 leaves). After the tree its skew read 65.0 ps, but with
global-route wires 113.8 ps at SS and 101.2 ps at FF, worse than without the split, and the change was
dropped without a further diagnosis. A first try of the same split at the global-route stage stopped
on inconsistent parasitics (EST-0104) after an incremental global route.

On the extracted wires of route-48-e the skew read 85.2 ps at SS and 74.2 ps at FF, with the latest
sink at 279.8 ps at SS (the global-route estimate, 299.2 ps, was pessimistic for the long leaves). A
repair stage that delayed 92 early leaves by new buffers needed an incremental reroute, which did not
converge (runs/route_48_e.rst). The stage now moves no cell: each tree cell whose sinks all lie more
than 74 ps ahead of the latest, and none within 12 ps of it, takes the LVT flavour of the same buffer,
one stage a round. On the routed database of route-48-e it swapped 51, 15 and 3 cells in three rounds
and, with 52 data path cells swapped to SLVT for setup, read:

.. list-table::
   :header-rows: 1

   * - route-48-e, extracted, OpenROAD
     - before the repair stage
     - after it
   * - skew, SS / FF
     - 85.2 / 74.2 ps
     - 73.9 / 70.7 ps
   * - insertion, SS
     - 279.8 ps
     - 279.8 ps
   * - setup at SS
     - -12.2 ps
     - +24.7 ps
   * - hold, SS / FF
     - +19.5 / +7.6 ps
     - +18.8 / +7.6 ps

These figures come from a trial of the stage on that database; the sign-off run of route-48-e was made
without it.

The real cure for the long entry leaves would be one clock gate for each group of an entry's flops that
stand together (gate cloning by placement), which the flow does not do.
