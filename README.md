# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_eco_layout.png)

The ECO database of release 1.0 (run release-1.0), the layout that is handed off: route-48-i's layout after detailed routing and fill, with 31 cells swapped to the faster flavour for the kit update. The eight tag macros sit in four mirrored pairs west of centre, the two state macros east of them, and the signal wires are on M2 to M7 (the supply mesh on M8 and M9 is not drawn). The picture is made by the ECO's final stage from the streamed GDS.

## Release 1.1 in preparation

Release 1.1 is to be a new layout of the frozen RTL with the power grid that the specification now gives (section Power grid), then the kit update ECO on it. It is not declared yet: release 1.0 below stays the release that is handed off, and `runs/signoff.csv` keeps its figures.

- The grid keeps release 1.0's bump lattice (9 VDD and 6 VSS sites over the core), rails, M6 pairs and M9, and replaces the single-cut stacks from M5 to M8 by M7 pairs of 0.288 um over every other M5 pair, with M5 pairs every 2.7 um and M8 straps every 2.7 um. Every via lies inside the two straps that it joins, so no M6 or M7 shape is wider than 0.288 um and every array holds several cuts. The causes of release 1.0's VSS rise and the grid trials are in runs/vss_rise.rst, and the review of the grid plan is DR-20 to DR-30 in doc/design_review.rst.
- Run route-48-l (commit 35ea610, `make gds THREADS=14`, runs/route_48_l.rst): detailed routing was clean after 1 h 4 min at fourteen threads, against 3 h 44 min in release 1.0's run; 342,637 um of wire and 499,119 vias (342,297 um and 493,167).
- Its sign-off (`signoff run signoff/scc.toml`) passed every check but electrical, and so did every project check and `make check-ir`. Static IR drop at TT on the workload's 85.07 mW is 0.59% (4.14 mV) on VDD and 0.90% (6.33 mV) on VSS, both at state macro 0, against 1.27% and 1.90% in release 1.0. Setup +8.7 ps at SS (+23.1 ps in release 1.0, since the repair stage's margin round ended one path over its 5 ps), hold +21.2, +16.6 and +8.7 ps at SS, TT and FF (FF an estimate; +8.1 ps in release 1.0), insertion 255.9 ps and skew 56.0 ps at SS, SLVT 4.8%, 0 DRC markers outside the stock classes. The kit update ECO on it took 72 flavour swaps, and its sign-off failed on the same electrical items and on record (against release 1.0's figures) and passed the rest, frozen among them.
- **Open: slew of the scan enable at the tracker's clock gates.** The branches of the scan enable that reach the tracker's clock gates and their clones, 57 loads behind one BUFx24, read 331.9 ps at SS and 353.1 ps at FF against the 320 ps limit (361.1 and 383.8 ps in run route-48-k, before the repair at global route worked to 25% under the limit). The repair cannot split a net's loads, so the flow now splits every scan enable net of more than 16 loads by position behind buffers of its own at global route (commit 6a5fe94). A layout with that split, its sign-off, `make record` and the release run from a clean checkout are still to be made.
- Static IR drop of route-48-l on both databases, from the sign-off's own power and IR checks (TT in the sign-off, SS and FF by `make check-ir`); the worst VSS point is state macro 0 at every corner. Every figure is under the 1.8% aim.

| database | SS (0.63 V), VDD / VSS | TT (0.70 V), VDD / VSS | FF (0.77 V), VDD / VSS |
| --- | --- | --- | --- |
| scc, route-48-l | 0.73% / 1.11% (84.67 mW) | 0.59% / 0.90% (85.07 mW) | 0.51% / 0.75% (88.71 mW) |
| scc_eco, route-48-l | 0.73% / 1.11% (84.78 mW) | 0.59% / 0.90% (85.20 mW) | 0.51% / 0.76% (88.87 mW) |
| scc, release 1.0 | 1.46% / 1.97% | 1.27% / 1.90% | not measured |
| scc_eco, release 1.0 | 1.47% / **2.0035%** | 1.28% / 1.93% | 1.29% / **2.0187%** |

- The sign-off's IR analysis loads each macro with its own Liberty power on the workload plus the limits' macro power, 2.57 + 4.0 = 6.57 mW for a tag macro and 4.98 + 6.0 = 10.98 mW for a state macro, so the macros make up 74.5 of the 85.0 mW on the grid. The requirements give 4 and 6 mW, 44 mW for the ten, about 30 mW less. The targets stand on the sign-off's basis. The trial analysis gives both bases at each corner (estimates, runs/route_48_k.rst).

Release 1.0 is rebuilt by `make release THREADS=14 SIGNOFF_JOBS=12` on a clean checkout of commit ebed15f.

## Release 1.0

**Release 1.0 is commit ebed15f.** Run release-1.0 is `make release THREADS=14 SIGNOFF_JOBS=12` on a clean checkout of that commit, with `build/` an empty folder, started at 06:52 on 2026-12-21 (runs/release_1_0.rst). It built every stage from the RTL to GDS in 4 h 32 min; the end of a session cut it off in its first sign-off, and the same command, run again in the same checkout, rebuilt no stage and carried out the rest: both sign-offs, every project check, the kit update ECO, the hand-off views and both sign-offs at the release bars. The release run took 6 h 40 min 51 s of wall time in all (4 h 32 min to the GDS, 2 h 8 min for the rest).

- **scc (the layout before the kit update): SIGNOFF PASS** at the release bars (`signoff run signoff/scc.toml --release`, 29 checks passed, frozen, antenna, rebuilt, levels and faults not applicable), and at the ordinary bars (29 checks), with `record` passing 18 of 18 figures against `runs/signoff.csv`.
- **scc_eco (the kit update ECO, the database handed off): SIGNOFF PASS** at the release bars (`signoff run signoff/scc_eco.toml --release`, 30 checks passed, antenna, rebuilt, levels and faults not applicable), and at the ordinary bars (30 checks), with `record` passing 18 of 18.
- Every project check passed on both databases, and `signoff/pending` holds nothing open (the project has no `tb/pending`).
- The layout is route-48-i's and the ECO is eco-48-i-c's: the netlist and the floorplan, placed and clock tree databases are bit-identical, the final DEF and netlist are identical, the GDS is identical in content, and every figure of both sign-off reports equals the earlier run's but for the RTL simulation's wall time.

### Hand-off views

All are written by `make eco-views` from the ECO database `build/scc_eco/6_final.odb` of run release-1.0 (with its `6_final.spef` and `6_final.gds`), into `build/scc_eco/views`. They carry the kit update: the parasitics use the raised wire capacitance, and no cell is a banned one. doc/integration.rst gives their use.

| view | file | covers |
| --- | --- | --- |
| GDS | `scc.gds` | the layout; the SRAM macros are cells with their LEF pins |
| abstract LEF | `scc.lef` | outline, pins, supply pins and blockages |
| netlist | `scc.v` | Verilog with the scan chains stitched, without filler and tap cells |
| parasitics | `scc.spef` | the routed block, one extraction for SS, TT and FF |
| constraints | `scc_func.sdc`, `scc_shift.sdc` | modes `func` and `shift`, with this layout's port budgets |
| timing model | `scc_SS.lib`, `scc_TT.lib`, `scc_FF.lib` | mode `func` at SS, TT and FF, each written in a session of its own |
| pin order | `scc_pins.csv` | edge, order, layer and place of every pin |

`make views` writes the same set from the database before the kit update into `build/scc/views`, for comparison only.

### Open at release 1.0

- **Unmet at the slow and fast corners: static IR drop on VSS.** The sign-off judges IR drop at its typical corner (TT, 0.7 V), where both databases pass. The specification also gives the 2% as 12.6 mV at 0.63 V, and run ir-ss, the sign-off's `power` and `ir` checks at SS on release-1.0's databases, reads 12.62 mV (2.0035%) on VSS on the ECO database, over by 0.02 mV, at the clock buffer `clkbuf_2_2_0_clk_regs` near the centre (1.47% on VDD; 1.97% and 1.46% before the ECO). Run ir-ff, the same checks at FF (0.77 V) on the ECO database, reads 2.0187% (15.5 mV) on VSS, over by 0.14 mV, and 1.29% on VDD at 88.75 mW; the database before the ECO was not measured at FF, because that run was cut off by a machine shutdown that also took the release databases. The remedy needs a new grid and so a new layout, and is not in release 1.0. The grid of the coming release 1.1 reads 1.11% on VSS at SS and 0.75% at FF on run route-48-l (above).
- Thin margins, all on the ECO database unless named: setup at SS +6.0 ps (one round of swaps over the repair stage's 5 ps margin); the VSS drop 1.93% against 2% at the typical corner (1.90% before the ECO), since the stacks from M5 to M8 take single cuts on M6 and M7 to keep their pads within 640 nm, so a heavier load on the block's supply would need more straps; the worst slew at SS 308.9 ps against 320 ps (319.2 ps on the database before the ECO); hold at FF +8.8 ps (+8.1 ps before the ECO), into a tag macro's write data, an estimate.
- Estimates: every figure on a path to or from a macro rests on the macros' typical-only timing views, among them hold at FF above and the review paths DR-10 (+22.4 ps) and DR-11 (+513.3 ps); the macros' power, and so the IR drop, rests on what their views state.
- The repair stage on the routed database swaps cell flavours only; it adds no hold buffers.
- One mutant survives the bench (29 of 30 and 20 of 20 caught): a clock inverted at the clock gate of one entry of the walker's revisit queue. Its flops then load half a cycle early with the same values, because the entry's enable and data come straight from registers and the entry is never read in that half cycle, so no zero-delay simulation at the ports can tell it apart.
- Detailed routing takes 3 h 16 min to 3 h 44 min at fourteen threads (3 h 44 min in the release run), twice what it took with whole via arrays, because of the single-cut stacks.
- The unit assertions read the power-on reset by its hierarchical name in `scc`, because a port for it changed the synthesized netlist, so the units' assertions elaborate only inside `scc`.
- The sign-off's DRC judges 42 sampled windows of 208; the kit has no LVS deck, so LVS traces metal and vias to the cells' pins; the RTL-to-netlist comparison rests on random cycles for 1,296 of 22,623 compare points (the tag macros' write data).

## Targets and results

Figures come from run release-1.0's sign-off of scc (the layout before the kit update) and the project's checks on it; run route-48-i measured the same figures on the same layout (runs/route_48_i.rst). `runs/signoff.csv` holds the figures of both sign-offs (names scc and scc_eco).

| target (Kaitaia-SCC requirements, items 5 and 8) | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1,111 ps, setup slack >= 0 | +23.1 ps at SS, +148.5 ps at TT, +216.7 ps at FF; TNS 0 | release-1.0, sign-off |
| hold | slack >= 0 | +28.8 ps (SS), +19.2 ps (TT), +8.1 ps (FF, an estimate: into a tag macro's write data, whose timing view is typical only), func and shift | release-1.0, sign-off |
| APB clock | 10 ns, asynchronous | crossings check passes; APB paths timed at 10 ns | release-1.0, sign-off |
| scan shift | 100 MHz, 12 chains | 12 chains (11 on clk of 644 or 645 flops, 72 flops on pclk); shift setup +459.4 ps at SS; shift simulation through every chain of the final netlist passes | release-1.0, sign-off and `make check-scan` |
| clock insertion delay | <= 350 ps | 242.8 ps at SS, 190.5 ps at TT, 168.5 ps at FF (latest sink, macro clock pins included); mean arrival 215.9 ps at SS | release-1.0, `make check-clock` and sign-off |
| clock skew | <= 80 ps | 53.3 ps at SS, 44.5 ps at TT, 45.5 ps at FF, macro clock pins included | release-1.0, `make check-clock`; sign-off 53.3 ps |
| clock slew at TT | sign-off's 60 ps | 27.2 ps, none of 7,162 register clock pins over | release-1.0, sign-off |
| port budgets | banks 390, crossbar 500, fabric 610, fence 550 ps, APB 40% | in the SDC against the mean clock arrival; port registers within 22.3 ps of the mean at SS (sign-off's bound 55.6 ps) | release-1.0, sign-off |
| SLVT share | <= 35% of cells | 4.6% (1,989 of 43,093) | release-1.0, `make check-vt` |
| outline | 1.25:1, long edges north and south, 52% | die 158.4 x 126.6 um (20,056 um², the specification's cap 20,100), 1.2507:1; 52.02% at floorplan, 57.9% of the core at the end; every prefixed port on its edge | release-1.0, floorplan check and sign-off |
| layers | signals M2 to M7, M8 and M9 power | routed on M2 to M7, 0 routing violations, 0 opens; LVS passes | release-1.0, sign-off |
| DRC | no class of error beyond a stock block's | 0 markers in the rules that are judged, 42 sampled windows of 208 | release-1.0, sign-off |
| static IR drop | <= 2% per rail | 1.27% (VDD), 1.90% (VSS) at 84.98 mW on the workload, at the sign-off's typical corner (TT, 0.7 V); 1.46% and 1.97% at SS (0.63 V); FF not measured | release-1.0, sign-off; ir-ss |
| lookup throughput | 4,096 hits in <= 4,100 cycles | 4,095 | release-1.0, sign-off bench |
| release drain | 8,192 beats in <= 8,600 cycles | 8,219 | release-1.0, sign-off bench |
| acquire | <= 275 cycles | 267 | release-1.0, sign-off bench |
| size | about 50,000 cells | 37,470 synthesised (the specification's cap 75,000), 34,433 logic cells and 43,093 placed at the end | release-1.0, sign-off |

## Kit update ECO

The kit update raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7 and bans every xp33 cell and XOR2xp5 and XNOR2xp5. `make eco` applies it to a run-time copy of the platform and runs the ECO on the signed-off database; in run release-1.0 it took the kit update by 31 flavour swaps, the same as run eco-48-i-c, and **the ECO database is signed off: SIGNOFF PASS** with `signoff/scc_eco.toml` (the raised extraction rules at every corner, the [frozen] table against the signed-off database). Its repair stage works up to its 5 ps setup margin: the earlier run eco-48-i-b stopped at +3.4 ps with 18 swaps, because the stage gave the timer its slack bound in seconds where the timer reads picoseconds, so it only ever selected the paths that missed (runs/eco_48_i.rst).

| target (Kaitaia-SCC requirements, item 10) | limit | measured | run |
| --- | --- | --- | --- |
| banned instances | none | 0 of 43,093 (`scripts/check_banned.py`); the flow's dont-use list has excluded every xp cell from the start | release-1.0 |
| the targets of item 8 | as above | setup +6.0 ps (SS), +142.5 ps (TT), +212.3 ps (FF); hold +29.1, +19.1 and +8.8 ps (FF an estimate, into a tag macro's write data, whose timing view is typical only); insertion 246.1, 193.6 and 170.3 ps and skew 54.1, 45.9 and 45.8 ps at SS, TT and FF; clock slew 28.4 ps at TT; worst slew 308.9 ps at SS against 320 ps; SLVT 4.7%; IR drop 1.28% (VDD) and 1.93% (VSS) at 85.10 mW at the sign-off's typical corner, 1.47% and **2.0035% (VSS, over 2%)** at SS, and 1.29% and **2.0187% (VSS, over 2%)** at FF; DRC, LVS and routing clean | release-1.0, sign-off and the project's checks; ir-ss, ir-ff |
| macros and pins | not moved | frozen: no port, pin, pin order, outline, placement, clock tree or logic change; 0 cells moved, added or removed, 31 resized (flavour), 0 nets rerouted | release-1.0, sign-off |

With the raised capacitance and before the swaps, setup at SS read -14.0 ps on one path (OpenROAD, extracted), and one net's loads were over the slew limit at SS.

## Status

- Closed: RTL of every unit, frozen at 657e3a8 (the assertions alone changed since, and the synthesized netlist is bit-identical to route-48-i's); the testbench (12 runs, all passing; coverage 99.75% of lines and 99.39% of branches; mutants 29 of 30 and 20 of 20 caught); the two protocol models; constraints for `func` and `shift`; the flow from RTL to a routed, filled and streamed GDS at full size; the kit update ECO; release 1.0, both databases signed off at the release bars from a clean checkout.
- Closed for release 1.0: `make signoff` compares its figures with `runs/signoff.csv` and no longer rewrites them (`make record` does, after a change that moves them); `THREADS` defaults to the signed-off count of 14 and is in every OpenROAD stage's stamp; the assertions in the tracker, walker, data path, lookup and fence also wait for the power-on reset, so the power-up run passes from all 40 random starts of `make check-power-up` (13 of 40 failed before, and the check fails on those 13 when the old condition is put back); the ECO's repair stage reaches its 5 ps setup margin and lists whatever it cannot lift; the figures that rest on the typical-only macro views are marked as estimates.
- The locked limits estimate 50,000 cells, accept at most 75,000 synthesized, and cap the die at 20,100 um². Both databases meet them (37,470 cells, 20,056 um²).
- The repair stage on the routed database makes its swaps on the database as the router left it: run route-48-g, whose repair stage wrote the extracted database, lost the router's patches (14,503 minimum-area markers on M2 at sign-off).
- Open: the items under "Open at release 1.0", and release 1.1 with them (see "Release 1.1 in preparation": the grid that ends the VSS miss is built and measured, and the scan enable's slew on that layout is the open item).

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/scc.toml --only lock,design,bench` (the testbench on the RTL),
- the flow through detailed placement (`make place`), which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/scc.toml --early build/scc/3_place.odb`,
- `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets.

Other targets: `make model` runs the two Murphi protocol models (needs the Debian package `rumur`). `make ir-trial` runs the trial IR analysis of the placed design (`scripts/ir_trial.tcl`, OpenROAD's `analyze_power_grid` with the sign-off's bump sites as sources and 0.1 activity at every input) at SS, TT and FF, with the macros loaded as the sign-off loads them and as the requirements give them; its figures are estimates for judging a grid before routing.

The whole sign-off is `make signoff THREADS=14 SIGNOFF_JOBS=12`, and the release is `make release THREADS=14 SIGNOFF_JOBS=12`. `THREADS` defaults to 14, the count of the signed-off layout, and is part of the stamp of every OpenROAD stage, since the detailed router's result depends on it; another count builds another layout. `make signoff` builds every stage from a clean checkout to GDS (synthesis, floorplan and grid, placement with scan stitching, clock tree, global route, detailed route, the repair stage, which judges the extracted routed database and swaps cell flavours on the routed one, final). It then runs `signoff run signoff/scc.toml`, which compares the figures with `runs/signoff.csv`, and the project's own checks: the committed power sources against the floorplan, the floorplan and scan check, the scan shift simulation through every chain (`make check-scan`), the four-state reset check with its bad cases (`make check-fourstate`), the power-up run from 40 random starts with its bad case (`make check-power-up`), clock insertion delay and skew with the macro clock pins (`make check-clock`), the SLVT share (`make check-vt`), the routed slack of the review's paths (`make review-paths`), and each check's bad case (`make check-cases`). It ends with the kit update ECO: `make eco` applies the kit update to a run-time copy of the platform in `build/kit` (`flow/lib/kit_update.py`) and runs the ECO on the signed-off database into `build/scc_eco`; `make eco-signoff` signs it off with `signoff/scc_eco.toml` and runs the project's checks on it, `scripts/check_banned.py` among them, and `make eco-views` writes the hand-off views from it. Last, `make check-ir` runs the sign-off's own power and IR checks at SS and at FF on both databases (`signoff/scc_ir_ss.toml`, `scc_ir_ff.toml`, `scc_eco_ir_ss.toml`, `scc_eco_ir_ff.toml`), each into its own folder under `build/signoff`, since the sign-off judges IR at TT; a miss fails `make signoff`, and a bad case fed at one point of each rail (`tests/cases/scc_ir_one_site.toml`) must fail on IR. `make release` runs `make signoff` and then both sign-offs again at the release bars (`--release`, with nothing open), into `build/signoff/release_scc` and `build/signoff/release_scc_eco`. `make record` renews `runs/signoff.csv` from both databases, and is used only after a change that moves the figures.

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
