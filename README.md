# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_layout.png)

## Targets and results

Figures come from runs at commit ed3b87d of the RTL with `TRACKER_ENTRIES` = 48 (runs/README.rst names each run). The block is **not signed off**: the layout has been taken through global routing with timing met, detailed routing had not finished at this commit, and no whole sign-off run has been made yet.

| target (Kaitaia-SCC requirements, item 8 and 5) | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1,111 ps, setup slack >= 0 | +1.0 ps after repair at global route (-74.9 ps before repair) | route-48 |
| hold at FF | slack >= 0 | +7.3 ps at global route | route-48 |
| APB clock | 10 ns, asynchronous | timed with the core clock in the same runs; crossings bounded at 1.111 ns | route-48 |
| scan shift | 100 MHz, 12 chains | 12 chains stitched (11 of 643 or 644 flops on clk, 72 on pclk); shift mode not yet timed | place-48-b |
| uncertainty | 30 ps setup, 10 ps hold | in the SDC; the early sign-off run passes sdc | early-48 |
| clock insertion delay | <= 350 ps | 277.7 ps at SS, 190.1 ps at FF, macro clock pins included | route-48 |
| clock skew | <= 80 ps | 70.9 ps at SS, 57.3 ps at FF | route-48 |
| port budgets | banks 390, crossbar 500, fabric 610, fence 550 ps, APB 40% | in the SDC against the mean clock arrival; met at global route | route-48 |
| SLVT share | <= 35% of cells | 2.5% after the clock tree (the tree's buffers) | cts-48 |
| outline | 1.25:1, long edges north and south, 52% | die 158.4 x 126.6 um, 52.04% at floorplan | place-48-b |
| pin edges | crossbar W, banks E, fabric N, fence and APB S | held by scripts/check_floorplan.tcl | place-48-b |
| layers | signals M2 to M7, M8 and M9 power | global route on M2 to M7, zero overflow | route-48 |
| static IR drop | <= 2% per rail | not yet measured by sign-off | none |
| lookup throughput | 4,096 hits in <= 4,100 cycles | 4,095 | bench workload |
| release drain | 8,192 beats in <= 8,600 cycles | 8,219 | bench workload |
| acquire | <= 275 cycles | 267 | bench workload |
| size | about 50,000 cells | 37,019 synthesized at 48 entries, the parameter's limit | place-48-b |


## Status

- Closed: RTL of every unit, the testbench (11 runs, all passing, with coverage and mutant bars met), the two protocol models, constraints for `func` and `shift`, and the flow through placement, clock tree and global routing at full size.
- Open: detailed routing (still converging at this commit), GDS and the whole sign-off run in both modes, and RTL freeze. Static IR drop has not been measured against the bump sources; a trial analysis with default activity read 2.64% on VDD, so the grid is expected to need strengthening. The cell count stays about a quarter under the requirements' estimate. `signoff/pending` lists the open items.
- Known weakness: one mutant survives the bench (29 of 30 and 20 of 20 caught): a clock inverted at the clock gate of one entry of the walker's revisit queue. Its flops then load half a cycle early with the same values, because the entry's enable and data come straight from registers and the entry is never read in that half cycle, so no zero-delay simulation at the ports can tell it apart.


## Using the repository

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/scc.toml --only lock,design,bench` (the testbench on the RTL),
- the flow through detailed placement (`make place`), which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/scc.toml --early build/scc/3_place.odb`,
- `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets.

Other targets: `make model` runs the two Murphi protocol models (needs the Debian package `rumur`), `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off with the project's own checks.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation models of the two macro types |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the protocol and of the lookup pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow: stage scripts in `flow/lib`, block settings in `flow/scc` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
