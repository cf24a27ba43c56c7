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

Sign-off on the rebuilt tree
----------------------------

With both state macro write clocks on the tree (runs route-48-g and route-48-h), sign-off's clock check
passed skew (72.3 ps at SS, port registers within 35.2 ps of the mean) and failed only the clock slew
at TT: 116.5 ps against 60 ps, 226 of 7,162 clock pins over, all on tracker-entry leaves.

Clock slew of the tracker leaves
--------------------------------

The builder's log shows the cause. Each entry's gated clock has 43 sinks over about 110 x 80 um; the
builder draws an H-tree of two levels over that box and stops at 'Max number of sinks is 15', so each of
the four leaves holds 10 or 11 registers anywhere in a quarter of the box:

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net tracker.entries\[37\].entry_clk.
   [INFO CTS-0028]  Total number of sinks: 43.
    Level 2
       Sinks per sub-region: 11
       Sub-region size: 42.3400 X 29.9041
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

On the final database of route-48-g, 23 leaves had a sink box of 80 um or more (half-perimeter), 242
sinks in all, which matches the 226 pins over the limit. Three trials from route-48-g's placed database,
with slews estimated from the placement at the corners that the flow loads (SS and FF):

.. list-table::
   :header-rows: 1

   * - trial
     - clock pins over 60 ps (estimate)
     - result
   * - tree as built
     - 283, worst 93.1 ps
     - 
   * - sink clustering 10 / 30 um and 8 / 25 um (``-sink_clustering_size``,
       ``-sink_clustering_max_diameter``)
     - the entry leaves unchanged
     - the options reach only the registers on ungated branches
   * - split after the tree: each leaf longer than 60 um into two, a buffer of the same cell at the
       centre of each half, fed from the leaf driver's input (109 leaves)
     - 27, worst 89.6 ps (drivers left 20 to 50 um from their sinks)
     - skew 64.9 ps after the tree as before; at global route, before repair, setup -159.9 ps and hold
       -50.9 ps at FF against -109.1 and -13.7 ps without it, and hold repair stalled at -39.0 ps on
       tracker scan inputs; stopped, not taken

The split is kept out of the flow: it left each entry's first tree buffer with a net twice as long
(half-perimeter 131 um on average against 66 um, up to 196 um), since the new leaf buffers stood at
their sinks and not at the builder's branch points.

Clock gate clones
-----------------

A fourth trial cloned the clock gates ahead of the tree instead (``flow/lib/gate_clone.tcl``): every
gate that drives 8 or more registers whose box is longer than 30 um gets one clone of the same cell on
the same inputs for each further 30 um, up to eight in all; the registers are shared out by location and
each gate stands at the centre of its share. On route-48-g's placed database it cloned 81 gates (318
clones), and the builder then drew each share's branch itself:

.. list-table::
   :header-rows: 1

   * - tree from route-48-g's placement
     - as built (route-48-g)
     - with gate clones
   * - clock pins over 60 ps, worst slew (estimate, placement wires)
     - 283, 93.1 ps
     - 0, 29.2 ps
   * - after the tree: skew SS / FF, latest sink SS
     - 64.8 / 51.2 ps, 281.4 ps
     - 58.1 / 46.5 ps, 262.0 ps (no leaf needed delaying)
   * - after the tree's repair: setup SS, hold SS / FF
     - +5.9 ps, +6.6 ps at SS
     - +5.1 ps, +14.6 / +4.9 ps
   * - global route, before repair: setup SS, hold FF
     - -109.1 ps, -13.7 ps
     - -81.1 ps, -27.0 ps

Setup after the tree read -327.5 ps before repair, from the gates' enable inputs, which now stand
further from their enable logic; the tree's repair took it to +5.1 ps. The flow clones the gates, and
the first layout with clones is run route-48-i, the make signoff run of a clean checkout.

On run route-48-i, sign-off's clock check passed all 16 items: clock slew at TT 27.2 ps with none of
7,162 register clock pins over 60 ps (116.5 ps and 226 pins on route-48-h), skew 53.3 ps at SS, and
port registers within 22.3 ps of the mean arrival of 215.9 ps. The project's check read insertion
delays of 242.8, 190.5 and 168.5 ps and skews of 53.3, 44.5 and 45.5 ps at SS, TT and FF, macro clock
pins included.
