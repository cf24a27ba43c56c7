# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_eco_layout.png)

The kit update ECO database of release 1.4 (run rtl-14-c, signed off in run release-1.4), the layout that is handed off. The eight tag macros sit in four mirrored pairs west of centre, the two state macros east of them, and the signal wires are on M2 to M7 (the supply mesh on M8 and M9 is not drawn). The picture is drawn from the streamed GDS by `flow/lib/picture.py`, as the final stage draws it. `runs/scc_layout.png` is the same layout before the kit update.

## Release 1.4

**Release 1.4 is commit ee40a89.** Its databases were built by run rtl-14-c (`make gds eco THREADS=14`, 15:20 to 16:56 on 2026-12-24, from synthesis) in one checkout with `build/` a folder under /var/cache. In the same checkout the two record sign-offs wrote `runs/signoff.csv`, and `make release THREADS=14 SIGNOFF_JOBS=12` ran at ee40a89 (17:37:52 to 18:41:46 on 2026-12-24, exit status 0); it ran synthesis again, since the RTL's checks had changed after the run began, got the same netlist byte for byte, and rebuilt no other stage (runs/release_1_4.rst). Release 1.4 was not run as one `make release` from an empty `build/`.

What release 1.4 changes against release 1.3 (runs/rtl_14_a.rst and runs/rtl_14_c.rst):

- A power-on with the shortest resets that the Integration Notes allow can no longer act on the random state of the APB side (Kaitaia-SCC Design Review, PF-6). `presetn` clears its synchronizer asynchronously, as `por_n` clears its own, and the `clk` side carries out or replays no register access until the end of the APB reset has passed a two-flop synchronizer into `clk`. The resets may be released in any order. `+test=power_up` draws the two reset lengths from its seed and checks every register's reset value, and `make check-power-up` runs it from 600 starts: all pass, and 7 fail with the mend taken out (its bad case).
- Late write responses are accepted by the checks at any time after the core reset that left them in the fabric, as many for each ID as bursts with that ID were owed, summed over the core resets (PF-4). `+test=reset_core` and `+test=power_up` hold responses 1,400 to 5,000 cycles (part held_responses), and leave up to 20 IDs owed twice over two resets (part twice_held); the first fails on release 1.3's RTL, the second on the checks of commit f1572a8, which kept one response per ID.
- The checks of the tracker and the fence are left out of synthesis, so a change confined to them leaves the netlist bit-identical: f1572a8's checks and the counting checks, each left out, give the same netlist.
- The netlist changes: the two synchronizer flops of `presetn` have an asynchronous clear and stay out of the scan chains, and two scan flops synchronize the end of the APB reset. The layout is built anew from synthesis, on the outline, pins, macro places and grid of release 1.3.
- The flow buffers clock tree nets longer than 60 um after the tree is built, and repairs nets at global route to 35% under the slew and capacitance limits (25% before), since the kit update ECO can change no wire.

Sign-off at ee40a89:

- **scc_eco (the kit update ECO, the database handed off): SIGNOFF PASS** at the release bars (`signoff run signoff/scc_eco.toml --release`) and at the ordinary bars, with `record` passing its items against `runs/signoff.csv`, and `frozen` (against scc) passing all seven items: no port, logic, clock tree, placement, pin, pin order or outline change.
- **scc (the layout before the kit update): SIGNOFF PASS** at the release bars and at the ordinary bars.
- The project's checks passed on both databases: the power sources, floorplan and scan check, scan shift through all 12 chains, the four-state reset check and the power-up check (600 starts) with their bad cases, clock insertion and skew with the macro pins, SLVT share, review paths, banned cells with its bad case, the checks' bad cases, `make check-ir` (SS and FF on both databases, and the bad case failing on IR), and the hand-off views. `signoff/pending` is empty.

| corner | setup | hold (func and shift) | IR drop VDD / VSS |
| --- | --- | --- | --- |
| SS (0.63 V, 100 C) | +12.8 ps | +22.3 ps | 0.73% / 1.11% (84.29 mW) |
| TT (0.70 V) | +147.5 ps | +17.6 ps | 0.59% / 0.90% (84.69 mW), judged by the sign-off |
| FF (0.77 V) | +217.9 ps | +10.7 ps | 0.57% / 0.75% (88.15 mW) |

These are scc_eco's figures; scc reads setup +6.0, +154.3 and +223.9 ps and hold +21.8, +17.0 and +8.6 ps at SS, TT and FF. The bench reads 4,095 cycles for lookups, 8,218 for the release drain, 267 for an acquire and 15,934 at WB_LIMIT 16, as in release 1.3; mutants 29 of 30 and 20 of 20 are caught, and coverage is 99.77% of lines and 99.72% of branches.

`make model` ran in the same checkout: the message model (2,711,824 states), the pipeline model (725,674) and the limit model (1,916,442) ended with no error and no deadlock, with the same state counts as before (it does not read the RTL or the layout, so `make release` leaves it out).

## Targets and results

Figures come from run release-1.4's sign-off of `scc_eco`, the kit update ECO and the database that release 1.4 hands off, at the release bars, and from the project's checks on it (layout of run rtl-14-c, commit ee40a89). `runs/signoff.csv` holds the figures of the sign-offs of scc and scc_eco (and release 1.2's rows of scc_wb_limit).

| target (Kaitaia-SCC requirements, items 5, 8 and 10) | limit | measured on scc_eco | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1,111 ps, setup slack >= 0 | +12.8 ps at SS, +147.5 ps at TT, +217.9 ps at FF; TNS 0 | release-1.4, sign-off |
| hold | slack >= 0 | +22.3 ps (SS), +17.6 ps (TT), +10.7 ps (FF), func and shift | release-1.4, sign-off |
| APB clock | 10 ns, asynchronous | crossings check passes (2,116 crossings, each with its listed scheme, the end of the APB reset synchronized into clk among them); APB paths timed at 10 ns | release-1.4, sign-off |
| scan shift | 100 MHz, 12 chains | 12 chains (11 on clk of 647 or 648 flops, 82 flops on pclk); shift setup +398.3 ps at SS; shift simulation through every chain of the final netlist passes | release-1.4, sign-off and `make eco-signoff` |
| clock insertion delay | <= 350 ps | 256.1, 204.8 and 179.5 ps at SS, TT and FF (latest sink, macro clock pins included) | release-1.4, `make eco-signoff` |
| clock skew | <= 80 ps | 63.4, 57.0 and 55.1 ps at SS, TT and FF, macro clock pins included | release-1.4, `make eco-signoff`; sign-off 63.4 ps |
| clock slew at TT | sign-off's 60 ps | 25.9 ps, none of 7,204 clock pins over | release-1.4, sign-off |
| port budgets | banks 390, crossbar 500, fabric 610, fence 550 ps, APB 40% | in the SDC against the mean clock arrival; port registers within 31.0 ps of the mean at every corner (sign-off's bound 55.6 ps) | release-1.4, sign-off |
| SLVT share | <= 35% of cells | 4.2% (1,818 of 43,697) | release-1.4, `make eco-signoff` |
| outline | 1.25:1, long edges north and south, 52% | die 158.382 x 126.630 um (20,056 um², the specification's cap 20,100), 1.2507:1; 52.15% at the floorplan and 58.6% of the core at the end; outline, pins and macro places those of releases 1.1 to 1.3 | release-1.4, sign-off and `make check_floorplan` |
| layers | signals M2 to M7, M8 and M9 power | routed on M2 to M7, 0 routing violations, 0 opens; LVS passes | release-1.4, sign-off |
| DRC | no class of error beyond a stock block's | 0 markers in the rules that are judged, 42 sampled windows of 208 | release-1.4, sign-off |
| static IR drop | <= 2% per rail | 0.59% (VDD), 0.90% (VSS) at 84.69 mW on the workload at the sign-off's typical corner (TT, 0.7 V); 0.73% and 1.11% at SS (0.63 V); 0.57% and 0.75% at FF (0.77 V) | release-1.4, sign-off; `make check-ir` |
| worst data slew | 320 ps | 260.5 ps at SS, 254.0 ps at FF | release-1.4, sign-off |
| banned instances (item 10) | none | 0 of 43,697 (`scripts/check_banned.py`) | release-1.4, `make eco-signoff` |
| macros and pins (item 10) | not moved | frozen against `scc`, the signed-off database before the kit update: no port, logic, clock tree, placement, pin, pin order or outline change; 26 cells resized, 0 added, removed or moved, 0 nets rerouted | release-1.4, sign-off |
| lookup throughput | 4,096 hits in <= 4,100 cycles | 4,095, WB_LIMIT 0 | release-1.4, sign-off bench |
| release drain | 8,192 beats in <= 8,600 cycles | 8,218, WB_LIMIT 0 | release-1.4, sign-off bench |
| acquire | <= 275 cycles | 267, WB_LIMIT 0 | release-1.4, sign-off bench |
| release drain at WB_LIMIT 16 | the specification's 15,900 cycles + 3% = 16,377 | 15,934 | release-1.4, sign-off bench |
| size | about 50,000 cells | 37,639 synthesised (the specification's cap 75,000), 34,584 logic cells and 43,697 placed at the end | release-1.4, sign-off |

## Kit update ECO

The kit update raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7 and bans every xp33 cell and XOR2xp5 and XNOR2xp5. `make eco` applies it to a run-time copy of the platform (`flow/lib/kit_update.py`: the extraction rules, the layer RC, and the signal and clock wire estimates raised by 7.32%, the mean of the layers' raise) and runs the ECO on the signed-off database. In run rtl-14-c, the layout of release 1.4, it took the kit update by 26 flavour swaps for setup, and **the ECO database is signed off: SIGNOFF PASS** with `signoff/scc_eco.toml` at the release bars (the raised extraction rules at every corner, the [frozen] table against the signed-off database; run release-1.4).

| target (Kaitaia-SCC requirements, item 10) | limit | measured | run |
| --- | --- | --- | --- |
| banned instances | none | 0 of 43,697 (`scripts/check_banned.py`); the flow's dont-use list has excluded every xp cell from the start | release-1.4 |
| the targets of item 8 | as above | setup +12.8 ps (SS), +147.5 ps (TT), +217.9 ps (FF); hold +22.3, +17.6 and +10.7 ps; insertion 256.1, 204.8 and 179.5 ps and skew 63.4, 57.0 and 55.1 ps at SS, TT and FF; clock slew 25.9 ps at TT; worst slew 260.5 ps at SS against 320 ps; SLVT 4.2%; IR drop 0.59% (VDD) and 0.90% (VSS) at 84.69 mW at the sign-off's typical corner, 0.73% and 1.11% at SS, and 0.57% and 0.75% at FF | release-1.4, sign-off, `make eco-signoff` and `make check-ir` |
| macros and pins | not moved | frozen: no port, pin, pin order, outline, placement, clock tree or logic change; 0 cells moved, added or removed, 26 resized (flavour), 0 nets rerouted | release-1.4, sign-off |

With the raised capacitance and before the swaps, setup at SS read -13.8 ps (OpenROAD, extracted). The slew step found no pin over its 288 ps (10% under the limit), since global route now repairs nets to 35% under the limit: the kit update can change no wire, and a net of 99 loads in run rtl-14-b had read 320.5 ps at FF after it.

## Hand-off views

`make eco-views` writes them from the ECO database `build/scc_eco/6_final.odb` (with its `6_final.spef` and `6_final.gds`) into `build/scc_eco/views`; run release-1.4 wrote release 1.4's. They carry the kit update: the parasitics use the raised wire capacitance, and no cell is a banned one. Kaitaia-SCC Integration Notes, section Hand-off views, gives their use. `make views` writes the same set from the database before the kit update into `build/scc/views`, for comparison only.

| view | file | covers |
| --- | --- | --- |
| GDS | `scc.gds` | the layout; the SRAM macros are cells with their LEF pins |
| abstract LEF | `scc.lef` | outline, pins, supply pins and blockages |
| netlist | `scc.v` | Verilog with the scan chains stitched, without filler and tap cells |
| parasitics | `scc.spef` | the routed block, one extraction for SS, TT and FF |
| constraints | `scc_func.sdc`, `scc_shift.sdc` | modes `func` and `shift`, with this layout's port budgets |
| timing model | `scc_SS.lib`, `scc_TT.lib`, `scc_FF.lib` | mode `func` at SS, TT and FF, each written in a session of its own |
| pin order | `scc_pins.csv` | edge, order, layer and place of every pin |

## Open items

- Release 1.4 was not run as one `make release` from an empty `build/`: its databases came from run rtl-14-c in the same checkout.
- A late write response whose ID is in use again (after a drain that ended on its timeout, or a power-on reset without a reset of the fabric) is taken as that entry's response, and after a timed-out drain the fabric may still hold addresses of cut bursts, which can pair with new beats. The Integration Notes say that only a reset of the fabric together with `por_n` brings the two back in step. Once such a response has been taken, the response checks and the fence counters' checks stay off for the rest of the simulation. The bench sends no traffic between the core reset and the late responses, so this case is not simulated, nor a power-on that cuts a burst halfway through its beats without a reset of the fabric.
- The checks cannot tell whether a power-on reset also reset the fabric. After one that did, they still count the responses of the bursts it cut, which never come, and take a later live response with such an ID as a late one, after which the response checks and the fence counters' checks stay off. In the full `+test=power_up` the part traffic resets the fabric with `por_n`, so the parts late_response and held_responses, which run after it, run with those checks off; twice_held runs ahead of it. An owed count stops at 255, after which every response with that ID is accepted.
- Part twice_held relies on the tracker giving the lowest free ID after a reset, and stops with a bench error if no ID is owed twice. The bench's count of entries in use reads the owed counts one edge late, so a live response one cycle after a late one with the same ID could be miscounted; no test reaches that case. A line written back again while its cut burst is still owed is not simulated: the fabric could then write the old data over the new, which the specification accepts.
- The mend of PF-6 rests on `presetn` being asserted with `por_n` at power-on, which the Integration Notes require. A simulation whose `presetn` is 0 from time 0 without a falling edge does not apply the synchronizer's asynchronous clear (the simulator acts on the edge), so the bench drops both resets 2 ps after time 0.
- Back-to-back APB accesses from a master that drives at the clock edge take 7 `pclk` cycles, because the request is held to the completion edge (PF-3). No document states a figure.
- A core reset alone returns WB_LIMIT to 0, no limit, as every reset returns CTRL to its reset value; software must write it again (WR-3).
- The limit model checks no fairness: a crossbar op can lose the reservation to the walker indefinitely (its counterexample C12), and at WB_LIMIT 2 a discarded miss can leave a stale hold (Kaitaia-SCC Protocol Models, section Limit model). The writeback limit's plan gives 16,100 to 16,300 cycles at WB_LIMIT 16; the specification derives 15,900 (WR-7) and the bench measures 15,934.
- Thin margins in release 1.4: setup at SS +6.0 ps on scc (+12.8 ps on scc_eco, the database handed off); hold at FF +8.6 ps on scc and +10.7 ps on scc_eco.
- Estimates: every figure on a path to or from a macro rests on the macros' typical-only timing views, among them hold at FF and the review paths DR-10 and DR-11; the macros' power, and so the IR drop, rests on what their views state.
- The repair stage on the routed database swaps cell flavours only; it adds no hold buffers.
- One mutant survives the bench (29 of 30 and 20 of 20 caught): a clock inverted at the clock gate of one entry of the walker's revisit queue. Its flops then load half a cycle early with the same values, because the entry's enable and data come straight from registers and the entry is never read in that half cycle, so no zero-delay simulation at the ports can tell it apart.
- The unit assertions read the power-on reset by its hierarchical name in `scc`, so they elaborate only inside `scc`.
- The sign-off's DRC judges 42 sampled windows of 208; the kit has no LVS deck, so LVS traces metal and vias to the cells' pins; the sign-off's netlist comparison runs with `scan_en` and `scan_mode` at 0 and leaves the scan outputs to `make check-scan`. The sign-off judges IR at TT only; SS and FF are judged by the project's `make check-ir`.

## Releases

Each release is rebuilt by cloning its commit into a clean folder with `build/` empty and running `make release THREADS=14 SIGNOFF_JOBS=12` with the tools below. The README at commit 46a933a gives the figures and open items of releases 1.0 to 1.3 in full.

| release | commit | what it delivered | run record |
| --- | --- | --- | --- |
| 1.4, the release handed off | ee40a89 | PF-6 mended in the RTL, PF-4 in the checks (which synthesis leaves out), the layout anew from synthesis | runs/release_1_4.rst, runs/rtl_14_a.rst, runs/rtl_14_c.rst |
| 1.3 | 235463f | the writeback limit in the RTL, PF-1 to PF-5, the frozen outline | runs/release_1_3.rst |
| 1.2 | e5bcf57 | the writeback limit as a functional ECO on release 1.1's layout | runs/release_1_2.rst |
| 1.1 | 3a45e31 | the power grid with IR under 2% at every corner | runs/release_1_1.rst |
| 1.0 | ebed15f | the first signed-off layout and its kit update ECO | runs/release_1_0.rst |

The writeback limit's functional ECO of release 1.2 is no longer built. Its make file `flow/wb_limit.mk` (not included by the Makefile), the patches `eco/rtl.patch` and `eco/tb.patch`, `flow/lib/eco_functional.tcl`, `flow/lib/eco_patch.py`, `flow/lib/spef_merge.py`, `scripts/wb_paths.tcl` and `signoff/scc_wb_limit*.toml` stay in the tree, outside the build and CI, and run at commit e5bcf57. The `scc_wb_limit` rows of `runs/signoff.csv` are release 1.2's record.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/scc.toml --only lock,design,bench,mutants,coverage` (the testbench on the RTL, with its mutants and coverage),
- the flow through detailed placement (`make place`), which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/scc.toml --early build/scc/3_place.odb`,
- `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets.

Other targets: `make model` runs the three Murphi models (the message protocol, the lookup pipeline, and the pipeline with the writeback limit), and needs the Debian package `rumur`. `make ir-trial` runs the trial IR analysis of the placed design (`scripts/ir_trial.tcl`, OpenROAD's `analyze_power_grid` with the sign-off's bump sites as sources and 0.1 activity at every input) at SS, TT and FF, with the macros loaded as the sign-off loads them and as the requirements give them; its figures are estimates for judging a grid before routing.

The whole sign-off is `make signoff THREADS=14 SIGNOFF_JOBS=12`, and the release is `make release THREADS=14 SIGNOFF_JOBS=12`. `THREADS` defaults to 14, the count of the signed-off layout, and is part of the stamp of every OpenROAD stage, since the detailed router's result depends on it; another count builds another layout. `make signoff` builds every stage from a clean checkout to GDS (synthesis, floorplan and grid, placement with scan stitching, clock tree, global route, detailed route, the repair stage, which judges the extracted routed database and swaps cell flavours on the routed one, final). It then runs `signoff run signoff/scc.toml`, which compares the figures with `runs/signoff.csv`, and the project's own checks: the committed power sources against the floorplan, the floorplan and scan check, the scan shift simulation through every chain (`make check-scan`), the four-state reset check with its bad cases (`make check-fourstate`), the power-up run from 600 random starts with its two bad cases (`make check-power-up`), clock insertion delay and skew with the macro clock pins (`make check-clock`), the SLVT share (`make check-vt`), the routed slack of the review's paths (`make review-paths`), and each check's bad case (`make check-cases`). It ends with the kit update ECO: `make eco` applies the kit update to a run-time copy of the platform in `build/kit` (`flow/lib/kit_update.py`, which first must fail on its bad case, a layer RC line with its options in another order) and runs the ECO on the signed-off database into `build/scc_eco`; `make eco-signoff` signs it off with `signoff/scc_eco.toml` and runs the project's checks on it, `scripts/check_banned.py` among them, and `make eco-views` writes the hand-off views from it. Last, `make check-ir` runs the sign-off's own power and IR checks at SS and at FF on both databases (`signoff/scc_ir_ss.toml`, `scc_ir_ff.toml`, `scc_eco_ir_ss.toml`, `scc_eco_ir_ff.toml`), each into its own folder under `build/signoff`, since the sign-off judges IR at TT; a miss fails `make signoff`, and a bad case fed at one point of each rail (`tests/cases/scc_ir_one_site.toml`) must fail on IR. `make release` runs the same sign-offs and checks in two parts side by side, one for each database, each starting once its database is built and ending with its sign-off at the release bars (`--release`, with nothing open) into `build/signoff/release_scc` and `release_scc_eco`. `make record` renews `runs/signoff.csv` from both databases, and is used only after a change that moves the figures.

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
