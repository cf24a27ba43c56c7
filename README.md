# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_eco_layout.png)

The ECO database of run eco-48-i-c, the layout that is handed off. It is run route-48-i's signed-off layout after detailed routing and fill, with 31 cells swapped to the faster flavour for the kit update: the eight tag macros in four mirrored pairs west of centre, the two state macros east of them, and the signal wires on M2 to M7 (the supply mesh on M8 and M9 is not drawn). The picture is made by the final stage from the streamed GDS.

## Targets and results

Figures come from run route-48-i: `make signoff THREADS=14 SIGNOFF_JOBS=12` on a clean checkout of commit 727b2f7 (the frozen RTL of commit 657e3a8, `TRACKER_ENTRIES` = 48), which built every stage from the RTL to GDS, and whose sign-off stage ran again from the built stages at commit 37aeea5 (only records, docs and `signoff/pending` differ) after a session stop had cut the first one off (runs/route_48_i.rst). **The block is signed off: SIGNOFF PASS**, 28 checks passed in both modes at SS, TT and FF, and every check of the project's own passed on the same layout. `runs/signoff.csv` holds the figures of this sign-off (name scc) and of the ECO's (name scc_eco).

| target (Kaitaia-SCC requirements, items 5 and 8) | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1,111 ps, setup slack >= 0 | +23.1 ps at SS, +148.5 ps at TT, +216.7 ps at FF; TNS 0 | route-48-i, sign-off |
| hold | slack >= 0 | +28.8 ps (SS), +19.2 ps (TT), +8.1 ps (FF, an estimate: into a tag macro's write data, whose timing view is typical only), func and shift | route-48-i, sign-off |
| APB clock | 10 ns, asynchronous | crossings check passes; APB paths timed at 10 ns | route-48-i, sign-off |
| scan shift | 100 MHz, 12 chains | 12 chains (11 on clk of 644 or 645 flops, 72 flops on pclk); shift setup +459.4 ps at SS; shift simulation through every chain of the final netlist passes | route-48-i, sign-off and `make check-scan` |
| clock insertion delay | <= 350 ps | 242.8 ps at SS, 190.5 ps at TT, 168.5 ps at FF (latest sink, macro clock pins included); mean arrival 215.9 ps at SS | route-48-i, `make check-clock` and sign-off |
| clock skew | <= 80 ps | 53.3 ps at SS, 44.5 ps at TT, 45.5 ps at FF, macro clock pins included | route-48-i, `make check-clock`; sign-off 53.3 ps |
| clock slew at TT | sign-off's 60 ps | 27.2 ps, none of 7,162 register clock pins over | route-48-i, sign-off |
| port budgets | banks 390, crossbar 500, fabric 610, fence 550 ps, APB 40% | in the SDC against the mean clock arrival; port registers within 22.3 ps of the mean at SS (sign-off's bound 55.6 ps) | route-48-i, sign-off |
| SLVT share | <= 35% of cells | 4.6% (1,989 of 43,093) | route-48-i, `make check-vt` |
| outline | 1.25:1, long edges north and south, 52% | die 158.4 x 126.6 um, 1.2507:1; 52.02% at floorplan, 57.9% of the core at the end; every prefixed port on its edge | route-48-i, floorplan check and sign-off |
| layers | signals M2 to M7, M8 and M9 power | routed on M2 to M7, 0 routing violations, 0 opens; LVS passes | route-48-i, sign-off |
| DRC | no class of error beyond a stock block's | 0 markers in the rules that are judged, 42 sampled windows of 208 | route-48-i, sign-off |
| static IR drop | <= 2% per rail | 1.27% (VDD), 1.90% (VSS) at 84.98 mW on the workload | route-48-i, sign-off |
| lookup throughput | 4,096 hits in <= 4,100 cycles | 4,095 | route-48-i, sign-off bench |
| release drain | 8,192 beats in <= 8,600 cycles | 8,219 | route-48-i, sign-off bench |
| acquire | <= 275 cycles | 267 | route-48-i, sign-off bench |
| size | about 50,000 cells | 37,470 synthesised, 34,433 logic cells and 43,093 placed at the end | route-48-i, sign-off |

## Kit update ECO

The kit update raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7 and bans every xp33 cell and XOR2xp5 and XNOR2xp5. Run eco-48-i-c (the ECO and final stages of commit 4508610 on route-48-i's signed-off database, and `signoff run signoff/scc_eco.toml --record`) took it by 31 flavour swaps, and **the ECO database is signed off: SIGNOFF PASS** with `signoff/scc_eco.toml` (29 checks, the raised extraction rules at every corner, the [frozen] table against the signed-off database) (runs/eco_48_i.rst). Its repair stage now works up to its 5 ps setup margin: the earlier run eco-48-i-b stopped at +3.4 ps with 18 swaps, because the stage gave the timer its slack bound in seconds where the timer reads picoseconds, so it only ever selected the paths that missed. The project's checks passed on both databases, and eco-48-i-c's also passed the sign-off at the release bars. The hand-off views are written from the ECO database by `make eco-views`.

| target (Kaitaia-SCC requirements, item 10) | limit | measured | run |
| --- | --- | --- | --- |
| banned instances | none | 0 of 43,093 (`scripts/check_banned.py`); the flow's dont-use list has excluded every xp cell from the start | eco-48-i-b |
| the targets of item 8 | as above | setup +6.0 ps (SS), +142.5 ps (TT), +212.3 ps (FF); hold +29.1, +19.1 and +8.8 ps (FF an estimate, into a tag macro's write data, whose timing view is typical only); skew 54.1 ps at SS; clock slew 28.4 ps at TT; worst slew 308.9 ps at SS against 320 ps; IR drop 1.28% (VDD) and 1.93% (VSS) at 85.10 mW; DRC, LVS and routing clean | eco-48-i-c, sign-off |
| macros and pins | not moved | frozen: no port, pin, pin order, outline, placement, clock tree or logic change; 0 cells moved, added or removed, 31 resized (flavour), 0 nets rerouted | eco-48-i-c, sign-off |

With the raised capacitance and before the swaps, setup at SS read -14.0 ps on one path (OpenROAD, extracted), and one net's loads were over the slew limit at SS.

## Status

- Closed: RTL of every unit, frozen at 657e3a8 (the assertions alone changed since, and the synthesized netlist is bit-identical to route-48-i's); the testbench (12 runs, all passing; coverage 99.75% of lines and 99.39% of branches; mutants 29 of 30 and 20 of 20 caught); the two protocol models; constraints for `func` and `shift`; the flow from RTL to a routed, filled and streamed GDS at full size; run route-48-i, SIGNOFF PASS with every project check passing. On the same layout the review's paths read +28.6 ps (DR-6), +24.6 ps (DR-10) and +515.9 ps (DR-11) at SS, the last two estimates since they end or start at a macro whose timing view is typical only. The kit update ECO, SIGNOFF PASS in run eco-48-i-c.
- Closed since route-48-i: `make signoff` compares its figures with `runs/signoff.csv` and no longer rewrites them (`make record` does, after a change that moves them); `THREADS` defaults to the signed-off count of 14 and is in every OpenROAD stage's stamp; the assertions in the tracker, walker, data path, lookup and fence also wait for the power-on reset, so the power-up run passes from all 40 random starts of `make check-power-up` (13 of 40 failed before, and the check fails on those 13 when the old condition is put back); the ECO's repair stage reaches its 5 ps setup margin (+6.0 ps at SS against +3.4 ps in eco-48-i-b) and lists whatever it cannot lift; the figures that rest on the typical-only macro views are marked as estimates.
- The locked limits now estimate 50,000 cells, accept at most 75,000 synthesized, and cap the die at 20,100 um². Both databases meet them (37,470 cells, 20,056 um²), and `signoff/pending` is empty.
- Release 1.0, in progress: run release-1.0 is `make release THREADS=14 SIGNOFF_JOBS=12` on a clean checkout of commit ebed15f, with `build/` an empty folder, started at 06:52 on 2026-12-21. It built every stage to GDS in 4 h 32 min, detailed routing taking 3 h 44 min, and its layout is route-48-i's: the netlist and the floorplan, placed and tree databases are bit-identical, and the final DEF and netlist are identical, with the same markers after every routing pass and the same 57 repair swaps. The end of the session cut it off in its first sign-off, so neither database has yet been judged by it, and the ECO, the project's checks, the views and the runs at the release bars are still to run in the same checkout (runs/release_1_0.rst).
- Before the release run, both sign-offs passed at the release bars on the existing databases, with `signoff/pending` empty and `record` among the checks: `signoff run signoff/scc.toml --release` on route-48-i's (29 checks) and `signoff run signoff/scc_eco.toml --release` on eco-48-i-c's (30 checks). The sign-off's checks that read the RTL also passed with the changed assertions.
- Known weakness: the VSS drop is 1.93% on the ECO database (1.90% before it) against the 2% limit, up from 1.32% on route-48-h's grid, since the stacks from M5 to M8 take single cuts on M6 and M7 to keep their pads within 640 nm. A heavier load on the block's supply would need more straps rather than fewer cuts.
- Known weakness: setup at SS on the ECO database is +6.0 ps, one round of swaps over the repair stage's 5 ps margin, and the worst slew at SS is 308.9 ps against 320 ps.
- Known weakness: hold at FF is +8.1 ps (+8.8 ps after the ECO), into a tag macro's write data, and is an estimate; the repair stage on the routed database swaps flavours only and adds no hold buffers.
- Known weakness: detailed routing takes 3 h 16 min at fourteen threads with the single-cut stacks, twice what it took with whole arrays (runs/route_48_i.rst).
- The repair stage on the routed database swaps cell flavours only, which needs no routing, and makes its swaps on the database as the router left it: run route-48-g, whose repair stage wrote the extracted database, lost the router's patches (14,503 minimum-area markers on M2 at sign-off).
- Known weakness: one mutant survives the bench (29 of 30 and 20 of 20 caught): a clock inverted at the clock gate of one entry of the walker's revisit queue. Its flops then load half a cycle early with the same values, because the entry's enable and data come straight from registers and the entry is never read in that half cycle, so no zero-delay simulation at the ports can tell it apart.
- The unit assertions read the power-on reset by its hierarchical name in `scc`, because a port for it changed the synthesized netlist, so the units' assertions elaborate only inside `scc`.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/scc.toml --only lock,design,bench` (the testbench on the RTL),
- the flow through detailed placement (`make place`), which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/scc.toml --early build/scc/3_place.odb`,
- `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets.

Other targets: `make model` runs the two Murphi protocol models (needs the Debian package `rumur`).

The whole sign-off is `make signoff THREADS=14 SIGNOFF_JOBS=12`, and the release is `make release THREADS=14 SIGNOFF_JOBS=12`. `THREADS` defaults to 14, the count of the signed-off layout, and is part of the stamp of every OpenROAD stage, since the detailed router's result depends on it; another count builds another layout. `make signoff` builds every stage from a clean checkout to GDS (synthesis, floorplan and grid, placement with scan stitching, clock tree, global route, detailed route, the repair stage, which judges the extracted routed database and swaps cell flavours on the routed one, final). It then runs `signoff run signoff/scc.toml`, which compares the figures with `runs/signoff.csv`, and the project's own checks: the committed power sources against the floorplan, the floorplan and scan check, the scan shift simulation through every chain (`make check-scan`), the four-state reset check with its bad cases (`make check-fourstate`), the power-up run from 40 random starts with its bad case (`make check-power-up`), clock insertion delay and skew with the macro clock pins (`make check-clock`), the SLVT share (`make check-vt`), the routed slack of the review's paths (`make review-paths`), and each check's bad case (`make check-cases`). It ends with the kit update ECO: `make eco` applies the kit update to a run-time copy of the platform in `build/kit` (`flow/lib/kit_update.py`) and runs the ECO on the signed-off database into `build/scc_eco`; `make eco-signoff` signs it off with `signoff/scc_eco.toml` and runs the project's checks on it, `scripts/check_banned.py` among them, and `make eco-views` writes the hand-off views from it. `make release` runs `make signoff` and then both sign-offs again at the release bars (`--release`, with nothing open), into `build/signoff/release_scc` and `build/signoff/release_scc_eco`. `make record` renews `runs/signoff.csv` from both databases, and is used only after a change that moves the figures.

`make views` writes the hand-off views of the final database into `build/scc/views`: the abstract LEF, the netlist, the SPEF, the GDS, the pin order along each edge (`scc_pins.csv`), the constraints of each mode with this layout's port budgets, and a Liberty timing model for SS, TT and FF, each written in a session of its own.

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
