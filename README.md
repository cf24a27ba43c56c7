# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_eco_layout.png)

The kit update ECO database of release 1.3 (run rtl-13-b, signed off in run release-1.3), the layout that is handed off. The eight tag macros sit in four mirrored pairs west of centre, the two state macros east of them, and the signal wires are on M2 to M7 (the supply mesh on M8 and M9 is not drawn). The picture is drawn from the streamed GDS by `flow/lib/picture.py`, as the final stage draws it. `runs/scc_layout.png` is the same layout before the kit update.

## Release 1.3

**Release 1.3 is commit 235463f.** Its databases were built by run rtl-13-b (`make gds eco THREADS=14`, 00:52 to 02:33 on 2026-12-24, on the flow of commit 1600e15, whose stage inputs equal 235463f's) in one checkout with `build/` a folder under /var/cache. In the same checkout, the two record sign-offs wrote `runs/signoff.csv`, and `make release THREADS=14 SIGNOFF_JOBS=12` ran at 235463f from 03:07:57 to 03:52:15 and rebuilt no stage (runs/release_1_3.rst). It ended with exit status 2, because `make check-power-up` failed (see Open at release 1.3); both sign-offs at the release bars passed. The commits after 235463f change only the records and documents that report it. Release 1.3 was not run as one `make release` from an empty `build/`.

What release 1.3 changes against release 1.2:

- The writeback limit (CTRL.WB_LIMIT, bits 13:8) is part of the RTL and the testbench. Release 1.2 added it as a functional ECO on release 1.1's layout; release 1.3 builds `scc` and `scc_eco` from the RTL with the limit in it, under the same flow, outline (158.382 x 126.630 um, now set in `flow/scc/setup.tcl` as 2,773 sites by 437 rows instead of sized from the synthesis), pins, macro places and grid. Outline, every pin box and the ten macros' places and orientations equal release 1.2's: they were read from this layout and from a floorplan built by release 1.2's flow in a scratch clone, and match line for line.
- Write data no longer waits for the write address handshake. A burst goes to the data path when its address is loaded into the AW register, so a fabric that waits for WVALID before AWREADY no longer hangs every writeback (Kaitaia-SCC Design Review, PF-1).
- The core reset's drain timeout counts only cycles without a handshake on the write channels, so a slow but live fabric gets every burst whose address was presented, whole (PF-2).
- The APB request is held to its completion edge and the acknowledge is kept through a core reset, so a write that completes after the core flops leave reset keeps its whole value and a read is carried out once (PF-3).
- The response checks accept the late write responses that may follow a drain that ended on its timeout or a power-on reset (PF-4).
- The kit update raises the flow's signal and clock wire estimates (by 7.32%) as well as the layer RC, and stops on any capacitance of that file that it would leave as installed, with a bad case that must stop it (PF-5).
- Each of PF-1 to PF-4 has a test in the project's bench that fails on release 1.2's RTL and passes now: `+test=directed` and the seed 2 random run against a fabric that waits for WVALID, `+test=reset_core` with a fabric that takes a beat once in 50 cycles and a check in every run that a valid and its payload hold until the handshake, CTRL writes and a counter read swept across a core and a power-on reset in `+test=reset_core` and `+test=power_up` with the register file's checks `read_once` and `read_steady`, and late responses in both runs.
- The writeback limit's functional ECO of release 1.2 is no longer built. Its make file `flow/wb_limit.mk` (not included by the Makefile), the patches `eco/rtl.patch` and `eco/tb.patch`, `flow/lib/eco_functional.tcl`, `flow/lib/eco_patch.py`, `flow/lib/spef_merge.py`, `scripts/wb_paths.tcl` and `signoff/scc_wb_limit*.toml` stay in the tree and run at commit e5bcf57. The `scc_wb_limit` rows of `runs/signoff.csv` are release 1.2's record.

Sign-off at 235463f:

- **scc_eco (the kit update ECO, the database handed off): SIGNOFF PASS** at the release bars (`signoff run signoff/scc_eco.toml --release`, 30 checks passed; antenna, rebuilt, levels and faults not applicable) and at the ordinary bars (30 checks), with `record` passing all 19 of its items against `runs/signoff.csv`, and `frozen` (against scc) passing all seven items: no port, logic, clock tree, placement, pin, pin order or outline change; 39 cells resized, none added, removed or moved.
- **scc (the layout before the kit update): SIGNOFF PASS** at the release bars (29 checks; frozen, antenna, rebuilt, levels and faults not applicable) and at the ordinary bars, `record` 19 of 19.
- The project's checks passed on both databases but one: the power sources, floorplan and scan check, scan shift through all 12 chains, the four-state reset check with its bad cases, clock insertion and skew with the macro pins, SLVT share, review paths, banned cells with its bad case, the checks' bad cases, `make check-ir` (SS and FF on both databases, and the bad case failing on IR), and the hand-off views. **`make check-power-up` failed at seed 8 of 40** (see Open at release 1.3); its bad case, run after the release run, failed at 14 of 40 as it should.

| corner | setup | hold (func and shift) | IR drop VDD / VSS |
| --- | --- | --- | --- |
| SS (0.63 V) | +19.8 ps | +19.5 ps | 0.73% / 1.11% (84.82 mW) |
| TT (0.70 V) | +149.3 ps | +16.8 ps | 0.59% / 0.90% (85.30 mW) |
| FF (0.77 V) | +214.2 ps | +9.2 ps (`lookup.match_tag[17]` into the scan input of `lookup.a_tag[8]`) | 0.58% / 0.80% (89.18 mW) |

These are scc_eco's figures; scc reads setup +8.3 / +136.3 / +206.4 ps and hold +18.6 / +16.0 / +9.3 ps. Clock insertion 261.9 / 213.3 / 194.2 ps and skew 65.0 / 60.6 / 65.6 ps at SS, TT and FF (`make check-clock`, macro clock pins included); clock slew 28.6 ps at TT; worst slew 281.1 ps at SS (limit 320); 43,907 cells placed, 4.4% of them SLVT; 350,411 um of wire and 503,996 vias, 0 router violations and 0 DRC markers judged. The bench reads 4,095 cycles for lookups, 8,218 for the release drain (8,219 in release 1.2), 267 for an acquire and 15,934 at WB_LIMIT 16; mutants 29 of 30 and 20 of 20 are caught; coverage 99.76% of lines and 99.71% of branches (release-1.3's sign-off). runs/release_1_3.rst compares every figure with release 1.2's.

Views: `make eco-views` writes them from `build/scc_eco/6_final.odb` into `build/scc_eco/views`, the same set of files as release 1.1's and 1.2's (see Hand-off views under Release 1.1, and Kaitaia-SCC Integration Notes, section Hand-off views); run release-1.3 wrote them. The netlist, GDS, SPEF, timing models and the port budgets in the two SDC files are new; the block's ports, pin places, outline and macro places are release 1.2's. The timing models' clock-to-output of `axi_awvalid` at the smallest load is 562.7 ps at SS (498.5 ps in release 1.2), within the fabric's port budget.

`make model` ran in the checkout of release 1.3 after the release run (it does not read the layout, so `make release` leaves it out): the message model (2,711,824 states in 63 s), the pipeline model (725,674 in 8 s) and the limit model (1,916,442 in 96 s) ended with no error and no deadlock, 3 min 0 s in all, with the same state counts as in release 1.2.

Open at release 1.3:

- **The power-up check fails.** `make check-power-up` stops at seed 8 of 40 on the register file's check `read_once`: with `por_n` and `presetn` released together after eight `clk` cycles, the `clk` side carries out an access from the random `pclk` request flop before the APB reset has cleared it, so a random register access, a CTRL write among them, can follow power-on. Release 1.2's RTL fails the same check at seeds 8 and 39 once `read_once` is in. The run holds `presetn` for less than the two `pclk` cycles that the Integration Notes ask, but a scratch copy of the run with `por_n` held four `clk` cycles and `presetn` two `pclk` edges longer, both within the Integration Notes, failed at seed 31 of 40 on `read_steady`, so a legal power-on can do it too. It is listed in `signoff/pending` and not mended: the mend is an RTL change (for example, no access from the `clk` side until the APB reset has been seen), and release 1.3 was limited to PF-1 to PF-5. A chip avoids it by keeping `por_n` low until `pclk` has had three rising edges with `presetn` low (Kaitaia-SCC Integration Notes, section Clocks and resets; Kaitaia-SCC Design Review, PF-6): with that order a scratch copy of the power-up run passed from all 40 starts. The bench's own `+test=power_up` run passes.
- Found while mending PF-2 and PF-4 and not changed: a late write response whose ID is in use again (after a drain that ended on its timeout, or a power-on reset without a reset of the fabric) is taken as that entry's response; and after a timed-out drain the fabric may still hold addresses of cut bursts, which can pair with new beats. The Integration Notes say that only a reset of the fabric together with `por_n` brings the two back in step.
- Back-to-back APB accesses from a master that drives at the clock edge take 7 `pclk` cycles, one more than in release 1.2, because the request is held to the completion edge (PF-3). No document states a figure.
- Thin margins: hold at FF +9.2 ps on scc_eco and +9.3 ps on scc; setup at SS +8.3 ps on scc (the layout before the kit update). Clock skew is 65.0 ps at SS against release 1.2's 56.5 ps (limit 80), and the IR drop at FF rose to 0.58% and 0.80% (0.51% and 0.76%), its worst point now at clock buffers near the south-west corner.
- The open items of releases 1.2 and 1.1 below stand, except those about the writeback limit's ECO, its reference netlist and its record, which release 1.3 no longer builds, and release 1.1's thin setup and hold figures, which release 1.3's replace.

## Release 1.2

**Release 1.2 is commit e5bcf57.** Run release-1.2 is one `make release THREADS=14 SIGNOFF_JOBS=12` on a clean clone of that commit, with `build/` an empty folder under /var/cache and no stage built beforehand (runs/release_1_2.rst). It started at 04:52:48 on 2026-12-23 and ended at 09:00:44 with exit status 0, after 4 h 7 min 56 s of wall time. The commits from e5bcf57 to 3aa8834 change only the records and documents that report it. Its handed-off layout's picture is `runs/scc_wb_limit_layout.png`.

Release 1.2 adds the writeback limit, CTRL.WB_LIMIT in bits 13:8 (Kaitaia-SCC Specification, sections Writeback limit, Throughput, Register file and Writeback limit ECO), as a functional ECO on release 1.1's handed-off database, under the updated kit. At that commit the frozen RTL, testbench and scripts are not edited: the change is the patches in `eco/`, which `make wb-src` applies to a copy in `build/scc_wb_limit/src`, and `scc` and `scc_eco` are release 1.1's layouts (the same netlist and DEF byte for byte, the same SPEF but for its date line, and GDS identical in content, as this machine's earlier rebuild of release 1.1).

- **scc_wb_limit (the writeback limit ECO, the database handed off from release 1.2): SIGNOFF PASS** at the release bars (`signoff run signoff/scc_wb_limit.toml --release`, 29 checks passed; lock, antenna, rebuilt, levels and faults not applicable) and at the ordinary bars (29 checks), with `record` passing all 19 of its items against `runs/signoff.csv`.
- **scc_eco (release 1.1's handed-off database): SIGNOFF PASS** at the release bars (29 checks; lock, antenna, rebuilt, levels and faults not applicable) and at the ordinary bars, `record` 18 of 18.
- **scc (the layout before the kit update): SIGNOFF PASS** at the release bars (28 checks; lock, frozen, antenna, rebuilt, levels and faults not applicable) and at the ordinary bars, `record` 18 of 18.
- The sign-off's lock check was not applicable in all six reports, where it passed in release 1.1's: it compares the project's copy of the locked limits with the customer's lock only where that lies beside the checkout, and this clone's folder had none. `signoff lock`, run in the same checkout after the release run with the lock beside it, passed (no locked file missing or changed).
- Every project check passed on the three databases: on scc the power sources, floorplan and scan, scan shift, four-state reset and power-up checks with their bad cases, clock, SLVT share, review paths and the checks' bad cases; on scc_eco and scc_wb_limit banned cells, scan shift, clock, SLVT share and review paths; `make wb-reference-check`; `make check-ir` (the sign-off's power and IR checks at SS and FF on all three databases, with the bad case failing on IR); and the hand-off views of scc_eco and scc_wb_limit. `signoff/pending` holds nothing open.

| corner | setup | hold (func and shift) | IR drop VDD / VSS |
| --- | --- | --- | --- |
| SS (0.63 V) | +17.0 ps | +23.4 ps | 0.73% / 1.12% (84.77 mW) |
| TT (0.70 V) | +141.1 ps | +15.4 ps | 0.59% / 0.90% (85.11 mW) |
| FF (0.77 V) | +207.9 ps | +8.0 ps (`xbar_req_scope[0]` into `lookup.a_scope[0]`) | 0.51% / 0.76% (88.75 mW) |

Patch size: 38 new scan flops (26 on `clk`, 12 on `pclk`), 653 copied gates, 78 inverters and 75 repair buffers; the sign-off counts 844 cells added (goal at most 1,000), 399 removed (at most 400), 69 resized, 0 moved and 24,404 nets rerouted. Changed paths (`scripts/wb_paths.tcl`, 253 changed endpoints): -53.7 ps at SS routed before the repair stage's swaps and +18.0 ps after; the U stage into them (WL-1) -53.7 ps before and +55.1 ps after; hold into them +14.7 ps at FF. `release_limit16_cycles` is 15,934 cycles (goal at most 16,377), and the three locked bench figures are release 1.1's (4,095, 8,219 and 267). Detailed routing of the ECO took 1 h 40 min 59 s (router; 1 h 26 min 48 s in run wb-limit-c, alone on the machine) at fourteen threads.

Views: at commit e5bcf57, `make wb-limit-views` writes them from `build/scc_wb_limit/6_final.odb` of run release-1.2 into `build/scc_wb_limit/views`: the same files as release 1.1's (see Hand-off views under Release 1.1, and doc/integration.rst). Release 1.2 handed off these views; release 1.3's replace them. The abstract LEF and the pin order are byte-identical to those that the same run wrote from `scc_eco` (release 1.1's layout); the netlist, GDS, SPEF and the three timing models are the ECO's, and the two SDC files carry this layout's port budgets. The views equal run wb-limit-c's but for the date lines, the GDS's time stamp and the order of two lines in each SDC file. The functional change that the chip sees is CTRL.WB_LIMIT; ports, pins, pin order, outline and macro places are release 1.1's.

`make model` ran in the same checkout after the release run (it does not read the layout, so `make release` leaves it out): the message model (2,711,824 states), the pipeline model (725,674) and the limit model (1,916,442) ended with no error and no deadlock, in 3 min 30 s.

Against release 1.1, for the database handed off (scc_eco in release 1.1, scc_wb_limit in release 1.2; from run release-1.1's and run release-1.2's sign-offs at the release bars and project checks):

| figure | release 1.1, scc_eco | release 1.2, scc_wb_limit |
| --- | --- | --- |
| IR drop SS (0.63 V), VDD / VSS | 0.73% / 1.12% (84.84 mW) | 0.73% / 1.12% (84.77 mW) |
| IR drop TT (0.70 V), VDD / VSS | 0.59% / 0.90% (85.22 mW) | 0.59% / 0.90% (85.11 mW) |
| IR drop FF (0.77 V), VDD / VSS | 0.51% / 0.76% (88.89 mW) | 0.51% / 0.76% (88.75 mW) |
| setup SS / TT / FF | +20.2 / +141.4 / +208.7 | +17.0 / +141.1 / +207.9 |
| hold SS / TT / FF (both modes) | +25.1 / +17.0 / +9.1 (FF an estimate, into a tag macro's address) | +23.4 / +15.4 / +8.0 (FF into `lookup.a_scope[0]` from `xbar_req_scope[0]`) |
| shift setup SS | +447.2 | +427.9 |
| insertion SS / TT / FF (`check_clock`) | 259.3 / 206.8 / 180.3 | 259.9 / 207.1 / 180.3 |
| skew SS / TT / FF | 57.3 / 51.4 / 49.5 | 56.5 / 50.6 / 48.7 |
| worst slew at SS (limit 320) | 283.8 | 275.0 |
| clock slew at TT (limit 60) | 33.0 | 46.9 (`lookup.match_ways[3]`) |
| port registers from the mean clock arrival at SS (bound 55.6) | 37.8 | 37.1 |
| cells placed at the end, SLVT share | 44,024, 4.9% (2,166) | 44,469, 5.3% (2,346) |
| synthesised cells (the sign-off's count) | 37,470 | 38,239 (the patched copy) |
| wire length, vias | 348,475 um, 505,959 | 357,076 um, 516,631 |
| changes against the start database | 62 flavour swaps; no cell added, removed or moved; no net rerouted | 844 cells added, 399 removed, 69 resized, 0 moved; 24,404 nets rerouted |
| detailed routing, fourteen threads | none (the kit update ECO swaps flavours only) | 1 h 40 min 59 s (router; 1 h 26 min 48 s in wb-limit-c) |
| bench: lookup, release drain, acquire (cycles, WB_LIMIT 0) | 4,095, 8,219, 267 | 4,095, 8,219, 267 |
| release drain at WB_LIMIT 16 (cycles) | (no such field) | 15,934 |
| DRC markers judged, router violations | 0, 0 | 0, 0 |
| review paths DR-6, DR-10, DR-11 at SS | +28.1, +38.7, +517.2 | +25.9, +55.1, +518.6 |

To rebuild an earlier release, clone its commit into a clean folder with `build/` empty and run the same command: release 1.1 is commit 3a45e31 and release 1.0 commit ebed15f (`make release THREADS=14 SIGNOFF_JOBS=12`, with the tools below). Release 1.2's commit rebuilds release 1.1's two databases as well, since its `make release` builds `scc` and `scc_eco` from the frozen sources before the ECO.

Open at release 1.2:

- A core reset alone returns WB_LIMIT to 0, no limit, as every reset returns CTRL to its reset value; software must write it again (WR-3).
- The limit model checks no fairness: a crossbar op can lose the reservation to the walker indefinitely (its counterexample C12), and at WB_LIMIT 2 a discarded miss can leave a stale hold (Kaitaia-SCC Protocol Models, section Limit model).
- The testbench treats CTRL bits 13:8 as read-write in `+test=registers`, where release 1.1's bench expected them to read 0; this is the one changed expectation of an existing run.
- The level compares the layout with a reference netlist (release 1.1's netlist with the patch, proved equal to the patched copy's netlist at all 8,635 endpoints by `make wb-reference-check`), not with the copy's own netlist as the change asks; against the copy's netlist the sign-off's equivalence check (signoff 1.6d, on run wb-limit-c's database, which is release 1.2's layout) found no difference but left 2 of 7,200 registers and 8 of 652 tag macro inputs undecided, so that comparison does not pass.
- `make record` was not run as one command for release 1.2: the scc_wb_limit row of `runs/signoff.csv` was written by `signoff run signoff/scc_wb_limit.toml --record` on run wb-limit-c's database (the same layout as release 1.2's), and the rows of scc and scc_eco are release 1.1's; the release run's `record` check passed against all three.
- The change's plan gives 16,100 to 16,300 cycles at WB_LIMIT 16; the specification derives 15,900 (WR-7) and the bench measures 15,934.
- Thin margin: hold at FF +8.0 ps on scc_wb_limit, on a path that the ECO did not touch.
- The open items of release 1.1 below stand for release 1.2 too, but for the release run, which is now one command.

## Release 1.1

**Release 1.1 is commit 3a45e31.** Run release-1.1 is `make release THREADS=14 SIGNOFF_JOBS=12` on a clean checkout, with `build/` an empty folder under /var/cache (runs/release_1_1.rst). The checkout was cloned at commit 57ac1d2 at 01:19 on 2026-12-22, and `make gds eco THREADS=14` built every stage of both databases there; it was then moved on to 3a45e31, whose two commits since change only files under `runs/` (the record of the figures that the sign-off compares with among them, written by `make record` on run route-48-m's identical databases), and `make release THREADS=14 SIGNOFF_JOBS=12` rebuilt no stage and carried out both sign-offs, every project check, the hand-off views, `make check-ir` and both sign-offs at the release bars. It ended at 05:18 with exit status 0. The release run took 3 h 59 min of wall time (2 h 50 min to the GDS of both databases, 26 min of it held while another run routed, and 1 h 9 min for `make release`), against 6 h 41 min for release 1.0.

- **scc (the layout before the kit update): SIGNOFF PASS** at the release bars (`signoff run signoff/scc.toml --release`, 29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and at the ordinary bars (29 checks), with `record` passing all 18 of its items (16 figures within their bounds) against `runs/signoff.csv`.
- **scc_eco (the kit update ECO, the database handed off): SIGNOFF PASS** at the release bars (`signoff run signoff/scc_eco.toml --release`, 30 checks passed; antenna, rebuilt, levels and faults not applicable), and at the ordinary bars (30 checks), with `record` passing all 18 items.
- Every project check passed on both databases, among them the sign-off's power and IR checks at SS and FF on both (`make check-ir`, with its bad case failing on IR as it should), and `signoff/pending` holds nothing open (the project has no `tb/pending`).
- What is new: the grid of the Kaitaia-SCC Specification, section Power grid (M5 pairs every 2.7 um, M7 pairs of 0.288 um over every other M5 pair in place of the single-cut stacks from M5 to M8, M8 straps every 2.7 um, a grid halo of 1 um; every via lies inside the two straps that it joins, so no M6 or M7 shape is wider than 0.288 um and every array holds several cuts), the repair at global route to 25% under the slew and capacitance limits, the split of the scan enable's nets into groups of at most 16 loads at global route, and a slew step in the repair stage. The RTL is frozen: `1_synth.v` is bit-identical to release 1.0's. Outline, pins, pin order, bump lattice and macro places are release 1.0's.
- The layout is run route-48-m's (runs/route_48_m.rst): the same DEF, netlist, SPEF and GDS content, and every figure of the four sign-off reports equals route-48-m's but for the RTL simulation's wall time.
- The causes of release 1.0's VSS rise, in order of size, are in runs/vss_rise.rst, and the review of the grid plan is DR-20 to DR-30 in doc/design_review.rst.

Static IR drop of release 1.1, from the sign-off's own power and IR checks (TT in each sign-off, SS and FF by `make check-ir`, each in a folder of its own). Every figure is under the 1.8% aim; the worst VSS point is state macro 0 at every corner.

| database | SS (0.63 V), VDD / VSS | TT (0.70 V), VDD / VSS | FF (0.77 V), VDD / VSS |
| --- | --- | --- | --- |
| scc, release 1.1 | 0.73% / 1.11% (84.73 mW) | 0.59% / 0.90% (85.09 mW) | 0.51% / 0.75% (88.73 mW) |
| scc_eco, release 1.1 | 0.73% / 1.12% (84.84 mW) | 0.59% / 0.90% (85.22 mW) | 0.51% / 0.76% (88.89 mW) |
| scc, release 1.0 | 1.46% / 1.97% | 1.27% / 1.90% | not measured |
| scc_eco, release 1.0 | 1.47% / **2.0035%** | 1.28% / 1.93% | 1.29% / **2.0187%** |

The sign-off's IR analysis loads each macro with its own Liberty power on the workload plus the limits' macro power, 2.57 + 4.0 = 6.57 mW for a tag macro and 4.98 + 6.0 = 10.98 mW for a state macro, so the macros make up 74.5 of the 85.1 mW on the grid. The requirements give 4 and 6 mW, 44 mW for the ten, about 30 mW less. The targets stand on the sign-off's basis. The trial analysis gives both bases at each corner (estimates, runs/route_48_k.rst).

Against release 1.0 (runs/release_1_1.rst has the whole table for both databases):

| figure | release 1.0 | release 1.1 |
| --- | --- | --- |
| detailed routing at fourteen threads | 3 h 44 min (router) | 1 h 26 min (router; 1 h 14 min 50 s in route-48-m), both on a shared machine |
| wire, vias | 342,297 um, 493,167 | 348,475 um, 505,959 |
| setup SS / TT / FF, scc | +23.1 / +148.5 / +216.7 ps | +6.7 / +148.8 / +213.7 ps |
| setup SS, scc_eco | +6.0 ps | +20.2 ps |
| hold SS / TT / FF, scc (FF an estimate) | +28.8 / +19.2 / +8.1 ps | +25.3 / +17.0 / +7.6 ps |
| worst slew at SS, scc / scc_eco (limit 320 ps) | 319.2 / 308.9 ps | 267.3 / 283.8 ps |
| insertion and skew at SS, scc | 242.8 and 53.3 ps | 255.5 and 56.2 ps |
| cells, SLVT share (scc) | 43,093, 4.6% | 44,024, 4.8% |
| ECO flavour swaps | 31 | 62 |

- Setup at SS on scc is thinner (+6.7 ps against +23.1): the layout has 931 more cells than release 1.0's (the split's 652 buffers among them) and 6,178 um more wire, setup read -9.9 ps after routing, and the repair stage on the routed database swaps flavours until no endpoint is under its 5 ps margin and stops there. On scc_eco it is wider (+20.2 against +6.0 ps), since the ECO's one round of 62 swaps took it past the margin.
- Hold at FF is +7.6 ps against +8.1, an estimate into a tag macro's address (`lookup.way[3].tag_way.ram.macro/addr_in[0]`), whose timing view is typical only; global route repaired it to +13.5 ps, and extraction after routing read 5.9 ps less, as in release 1.0.
- The worst slew is 267.3 ps at SS against 319.2 ps. The net behind it in the first layouts on the new grid was the scan enable's branch to the tracker's clock gates, 57 loads behind one BUFx24 (331.9 ps at SS in run route-48-l); the flow now splits every scan enable net of more than 16 loads into groups by position behind buffers of their own.

### Hand-off views

All are written by `make eco-views` from the ECO database `build/scc_eco/6_final.odb` of run release-1.1 (with its `6_final.spef` and `6_final.gds`), into `build/scc_eco/views`. They carry the kit update: the parasitics use the raised wire capacitance, and no cell is a banned one. doc/integration.rst gives their use.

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

### Open at release 1.1

- Thin margins: setup at SS +6.7 ps on scc (the repair stage's 5 ps margin); hold at FF +7.6 ps on scc and +9.1 ps on scc_eco, both estimates into a tag macro's address.
- Estimates: every figure on a path to or from a macro rests on the macros' typical-only timing views, among them hold at FF above and the review paths DR-10 (+34.2 ps on scc, +38.7 ps on scc_eco) and DR-11 (+520.5 and +517.2 ps); the macros' power, and so the IR drop, rests on what their views state.
- The release run is two commands in one clean checkout (`make gds eco`, then `make release` once the record of the figures was committed); a single `make release` from a clean checkout of 3a45e31 has not been run.
- The repair stage on the routed database swaps cell flavours only; it adds no hold buffers.
- One mutant survives the bench (29 of 30 and 20 of 20 caught): a clock inverted at the clock gate of one entry of the walker's revisit queue. Its flops then load half a cycle early with the same values, because the entry's enable and data come straight from registers and the entry is never read in that half cycle, so no zero-delay simulation at the ports can tell it apart.
- The unit assertions read the power-on reset by its hierarchical name in `scc`, because a port for it changed the synthesized netlist, so the units' assertions elaborate only inside `scc`.
- The sign-off's DRC judges 42 sampled windows of 208; the kit has no LVS deck, so LVS traces metal and vias to the cells' pins; the sign-off's netlist comparison runs with `scan_en` and `scan_mode` at 0 and leaves the scan outputs to `make check-scan`.
- The sign-off judges IR at TT only; SS and FF are judged by the project's `make check-ir`, which runs the sign-off's own `power` and `ir` checks from committed configurations.

## Release 1.0

**Release 1.0 is commit ebed15f**, and it is rebuilt by `make release THREADS=14 SIGNOFF_JOBS=12` on a clean checkout of that commit (run release-1.0, runs/release_1_0.rst: 6 h 40 min 51 s of wall time in two invocations, the first cut off by the end of a session). Both databases ended in SIGNOFF PASS at the release bars, with `record` passing 18 of 18 figures, and every project check passed. Release 1.1 replaces it.

Open at release 1.0, and closed by release 1.1:

- **Static IR drop on VSS over 2% at the slow and fast corners.** Run ir-ss, the sign-off's `power` and `ir` checks at SS on release-1.0's databases from an uncommitted working copy, read 12.62 mV (2.0035%) on VSS on the ECO database, over by 0.02 mV, at the clock buffer `clkbuf_2_2_0_clk_regs` near the centre; run ir-ff read 2.0187% (15.5 mV) at FF, over by 0.14 mV. The sign-off judges IR at TT, where it read 1.93%.
- Detailed routing took 3 h 16 min to 3 h 44 min at fourteen threads, because the stacks from M5 to M8 took single cuts on M6 and M7 to keep their pads within 640 nm.
- The worst slew at SS was 319.2 ps against 320 ps on scc.

## Targets and results

Figures come from run release-1.3's sign-off of `scc_eco`, the kit update ECO and the database that release 1.3 hands off, at the release bars, and from the project's checks on it (layout of run rtl-13-b, commit 235463f). `runs/signoff.csv` holds the figures of the sign-offs of scc and scc_eco (and release 1.2's rows of scc_wb_limit). Release 1.2's figures stand under Release 1.2.

| target (Kaitaia-SCC requirements, items 5, 8 and 10) | limit | measured on scc_eco | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C | 1,111 ps, setup slack >= 0 | +19.8 ps at SS, +149.3 ps at TT, +214.2 ps at FF; TNS 0 | release-1.3, sign-off |
| hold | slack >= 0 | +19.5 ps (SS), +16.8 ps (TT), +9.2 ps (FF), func and shift | release-1.3, sign-off |
| APB clock | 10 ns, asynchronous | crossings check passes (2,072 crossings, each with its listed scheme); APB paths timed at 10 ns | release-1.3, sign-off |
| scan shift | 100 MHz, 12 chains | 12 chains (11 on clk of 646 or 647 flops, 84 flops on pclk); shift setup +430.9 ps at SS; shift simulation through every chain of the final netlist passes | release-1.3, sign-off and `make eco-signoff` |
| clock insertion delay | <= 350 ps | 261.9, 213.3 and 194.2 ps at SS, TT and FF (latest sink, macro clock pins included) | release-1.3, `make eco-signoff` |
| clock skew | <= 80 ps | 65.0, 60.6 and 65.6 ps at SS, TT and FF, macro clock pins included | release-1.3, `make eco-signoff`; sign-off 65.6 ps |
| clock slew at TT | sign-off's 60 ps | 28.6 ps, none of 7,202 clock pins over | release-1.3, sign-off |
| port budgets | banks 390, crossbar 500, fabric 610, fence 550 ps, APB 40% | in the SDC against the mean clock arrival; port registers within 30.8 ps of the mean at SS (sign-off's bound 55.6 ps) | release-1.3, sign-off |
| SLVT share | <= 35% of cells | 4.4% (1,933 of 43,907) | release-1.3, `make eco-signoff` |
| outline | 1.25:1, long edges north and south, 52% | die 158.382 x 126.630 um (20,056 um², the specification's cap 20,100), 1.2507:1; 52.12% at the floorplan and 58.9% of the core at the end; outline, pins and macro places those of releases 1.1 and 1.2 | release-1.3, sign-off and `make check_floorplan` |
| layers | signals M2 to M7, M8 and M9 power | routed on M2 to M7, 0 routing violations, 0 opens; LVS passes | release-1.3, sign-off |
| DRC | no class of error beyond a stock block's | 0 markers in the rules that are judged, 42 sampled windows of 208 | release-1.3, sign-off |
| static IR drop | <= 2% per rail | 0.59% (VDD), 0.90% (VSS) at 85.30 mW on the workload at the sign-off's typical corner (TT, 0.7 V); 0.73% and 1.11% at SS (0.63 V); 0.58% and 0.80% at FF (0.77 V) | release-1.3, sign-off; `make check-ir` |
| banned instances (item 10) | none | 0 of 43,907 (`scripts/check_banned.py`) | release-1.3, `make eco-signoff` |
| macros and pins (item 10) | not moved | frozen against `scc`, the signed-off database before the kit update: no port, logic, clock tree, placement, pin, pin order or outline change; 39 cells resized, 0 added, removed or moved, 0 nets rerouted | release-1.3, sign-off |
| lookup throughput | 4,096 hits in <= 4,100 cycles | 4,095, WB_LIMIT 0 | release-1.3, sign-off bench |
| release drain | 8,192 beats in <= 8,600 cycles | 8,218, WB_LIMIT 0 | release-1.3, sign-off bench |
| acquire | <= 275 cycles | 267, WB_LIMIT 0 | release-1.3, sign-off bench |
| release drain at WB_LIMIT 16 | the specification's 15,900 cycles + 3% = 16,377 | 15,934 | release-1.3, sign-off bench |
| size | about 50,000 cells | 37,605 synthesised (the specification's cap 75,000), 34,626 logic cells and 43,907 placed at the end | release-1.3, sign-off |

## Kit update ECO

The kit update raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7 and bans every xp33 cell and XOR2xp5 and XNOR2xp5. `make eco` applies it to a run-time copy of the platform (`flow/lib/kit_update.py`: the extraction rules, the layer RC, and the signal and clock wire estimates raised by 7.32%, the mean of the layers' raise) and runs the ECO on the signed-off database. In run rtl-13-b, the layout of release 1.3, it took the kit update by 38 flavour swaps for setup and one by the slew step, and **the ECO database is signed off: SIGNOFF PASS** with `signoff/scc_eco.toml` at the release bars (the raised extraction rules at every corner, the [frozen] table against the signed-off database; run release-1.3).

| target (Kaitaia-SCC requirements, item 10) | limit | measured | run |
| --- | --- | --- | --- |
| banned instances | none | 0 of 43,907 (`scripts/check_banned.py`); the flow's dont-use list has excluded every xp cell from the start | release-1.3 |
| the targets of item 8 | as above | setup +19.8 ps (SS), +149.3 ps (TT), +214.2 ps (FF); hold +19.5, +16.8 and +9.2 ps; insertion 261.9, 213.3 and 194.2 ps and skew 65.0, 60.6 and 65.6 ps at SS, TT and FF; clock slew 28.6 ps at TT; worst slew 281.1 ps at SS against 320 ps; SLVT 4.4%; IR drop 0.59% (VDD) and 0.90% (VSS) at 85.30 mW at the sign-off's typical corner, 0.73% and 1.11% at SS, and 0.58% and 0.80% at FF | release-1.3, sign-off, `make eco-signoff` and `make check-ir` |
| macros and pins | not moved | frozen: no port, pin, pin order, outline, placement, clock tree or logic change; 0 cells moved, added or removed, 39 resized (flavour), 0 nets rerouted | release-1.3, sign-off |

With the raised capacitance and before the swaps, setup at SS read -3.8 ps with 3 endpoints under 0 ps (OpenROAD, extracted). The slew step found 19 pins over its 288 ps (10% under the limit) and took one driver to the faster flavour; 12 pins stayed over 288 ps, at up to 290.0 ps, behind drivers that are already of the faster flavour (the stage warns, FLW-0241). The sign-off reads the worst slew as 281.1 ps at SS and 290.0 ps at FF, against 320 ps.

## Status

- Closed for release 1.3 (commit 235463f, runs rtl-13-b and release-1.3): the writeback limit in the RTL and testbench; PF-1 to PF-4 with a failing-then-passing test each; PF-5 in the kit update's script; the frozen outline set in the floorplan; both databases signed off at the release bars (SIGNOFF PASS), with the project's checks, `make check-ir` and the hand-off views; the testbench (12 runs, all passing; coverage 99.76% of lines and 99.71% of branches; mutants 29 of 30 and 20 of 20 caught). Open: `make check-power-up` at seed 8 (listed in `signoff/pending`) and the items under "Open at release 1.3".
- Closed for release 1.2: the writeback limit (CTRL.WB_LIMIT) as a functional ECO on release 1.1's handed-off database, signed off as `scc_wb_limit` at the release bars in one `make release` from a clean checkout (run release-1.2), with the three databases' sign-offs and every project check passing; the limit model; the patched copy's testbench inside CI at that commit.
- Closed for releases 1.0 to 1.2: RTL of every unit, frozen at 657e3a8 (the assertions alone changed until release 1.2, and the synthesized netlist was bit-identical to route-48-i's and to release 1.0's); the two protocol models; constraints for `func` and `shift`; the flow from RTL to a routed, filled and streamed GDS at full size; the kit update ECO; release 1.1, both databases signed off at the release bars from a clean checkout, with static IR drop under 1.8% on both rails at SS, TT and FF.
- Closed for release 1.1: the grid of the Kaitaia-SCC Specification, section Power grid, with legal via arrays on M6 and M7; `make check-ir` judges IR at SS and FF on both databases from committed configurations inside `make signoff`; the scan enable's slew (split at global route); detailed routing at fourteen threads in 1 h 15 min to 1 h 26 min.
- Closed for release 1.0: `make signoff` compares its figures with `runs/signoff.csv` and no longer rewrites them (`make record` does, after a change that moves them); `THREADS` defaults to the signed-off count of 14 and is in every OpenROAD stage's stamp; the assertions in the tracker, walker, data path, lookup and fence also wait for the power-on reset, so the power-up run then passed from all 40 random starts of `make check-power-up` (13 of 40 failed before, and the check fails on those 13 when the old condition is put back; since the register file's check `read_once` came in, seed 8 fails, see Open at release 1.3); the ECO's repair stage reaches its 5 ps setup margin and lists whatever it cannot lift; the figures that rest on the typical-only macro views are marked as estimates.
- The locked limits estimate 50,000 cells, accept at most 75,000 synthesized, and cap the die at 20,100 um². Both databases of release 1.3 meet them (37,605 cells, 20,056 um²).
- The repair stage on the routed database makes its swaps on the database as the router left it: run route-48-g, whose repair stage wrote the extracted database, lost the router's patches (14,503 minimum-area markers on M2 at sign-off).
- Open: the items under "Open at release 1.3", and those under "Open at release 1.2" and "Open at release 1.1" that still apply.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`:

- `signoff run signoff/scc.toml --only lock,design,bench,mutants,coverage` (the testbench on the RTL, with its mutants and coverage),
- the flow through detailed placement (`make place`), which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/scc.toml --early build/scc/3_place.odb`,
- `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets.

Other targets: `make model` runs the three Murphi models (the message protocol, the lookup pipeline, and the pipeline with the writeback limit), and needs the Debian package `rumur`. `make ir-trial` runs the trial IR analysis of the placed design (`scripts/ir_trial.tcl`, OpenROAD's `analyze_power_grid` with the sign-off's bump sites as sources and 0.1 activity at every input) at SS, TT and FF, with the macros loaded as the sign-off loads them and as the requirements give them; its figures are estimates for judging a grid before routing.

The whole sign-off is `make signoff THREADS=14 SIGNOFF_JOBS=12`, and the release is `make release THREADS=14 SIGNOFF_JOBS=12`. `THREADS` defaults to 14, the count of the signed-off layout, and is part of the stamp of every OpenROAD stage, since the detailed router's result depends on it; another count builds another layout. `make signoff` builds every stage from a clean checkout to GDS (synthesis, floorplan and grid, placement with scan stitching, clock tree, global route, detailed route, the repair stage, which judges the extracted routed database and swaps cell flavours on the routed one, final). It then runs `signoff run signoff/scc.toml`, which compares the figures with `runs/signoff.csv`, and the project's own checks: the committed power sources against the floorplan, the floorplan and scan check, the scan shift simulation through every chain (`make check-scan`), the four-state reset check with its bad cases (`make check-fourstate`), the power-up run from 40 random starts with its bad case (`make check-power-up`), clock insertion delay and skew with the macro clock pins (`make check-clock`), the SLVT share (`make check-vt`), the routed slack of the review's paths (`make review-paths`), and each check's bad case (`make check-cases`). It ends with the kit update ECO: `make eco` applies the kit update to a run-time copy of the platform in `build/kit` (`flow/lib/kit_update.py`, which first must fail on its bad case, a layer RC line with its options in another order) and runs the ECO on the signed-off database into `build/scc_eco`; `make eco-signoff` signs it off with `signoff/scc_eco.toml` and runs the project's checks on it, `scripts/check_banned.py` among them, and `make eco-views` writes the hand-off views from it. Last, `make check-ir` runs the sign-off's own power and IR checks at SS and at FF on both databases (`signoff/scc_ir_ss.toml`, `scc_ir_ff.toml`, `scc_eco_ir_ss.toml`, `scc_eco_ir_ff.toml`), each into its own folder under `build/signoff`, since the sign-off judges IR at TT; a miss fails `make signoff`, and a bad case fed at one point of each rail (`tests/cases/scc_ir_one_site.toml`) must fail on IR. `make release` runs the same sign-offs and checks in two parts side by side, one for each database, each starting once its database is built and ending with its sign-off at the release bars (`--release`, with nothing open) into `build/signoff/release_scc` and `release_scc_eco`. `make record` renews `runs/signoff.csv` from both databases, and is used only after a change that moves the figures.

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
