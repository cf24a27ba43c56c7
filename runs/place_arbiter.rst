Placement at 32 entries: the crossbar valid input
=================================================

The first full-size run took the RTL at commit f01b87d with ``TRACKER_ENTRIES`` set to 32 through
synthesis, scan replacement, floorplan, power grid and placement. Setup slack at SS after placement was
+59.1 ps with no failing endpoint, and hold at FF before the clock tree was -10.1 ps.

The worst path started at the ``xbar_req_valid`` input, which arrives 500 ps into the cycle, and passed
through an input buffer, a NAND2 with a 204 ps slew and about eight gates of the arbiter into
``walker.candidate_set[0]``, arriving at 995.9 ps against 1,055.0 ps required. The walker learned in the
same cycle whether the crossbar had taken the slot. The path met timing, but it broke the rule that every
input except the three ready inputs is registered at the block edge, and it left the walker's next-state
logic hostage to the crossbar's budget.

The arbiter was changed in commit bdbf98d (finding DR-13 of the design review). The walker is now given
a slot by lowering the ready flop one cycle ahead, when its turn has come or the crossbar is idle, so
``xbar_req_valid`` only loads the ready flop and the stage A registers. A unit bench of the lookup and the
walker gave 8,219 cycles for the release of a fully dirty slice and 267 for an acquire at 48 entries,
against goals of 8,600 and 275.

The path report of this run was overwritten by the next run and is not kept. The figures above are the
ones the run printed.
