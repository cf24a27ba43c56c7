# Kaitaia-SCC

`scc` is the scoped acquire-release coherence controller of one memory-side cache slice of a two-die GPU. It holds the tags and line state of a 256 KB slice (256 sets, 8 ways, 128-byte lines of four 32-byte sectors), answers one lookup per cycle from the slice crossbar, and carries out scoped release and acquire fences while ordinary traffic continues. Dirty sectors leave as AXI4 write bursts to the die fabric. The block is implemented flat in ASAP7 at 900 MHz with eight `fakeram7_256x34` tag macros and two `fakeregfile_128x64` state macros.

![layout](runs/scc_layout.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
