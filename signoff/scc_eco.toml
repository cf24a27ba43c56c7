include = ["signoff/scc.limits.toml", "signoff/scc_power.toml", "signoff/scc_design.toml", "signoff/scc_unread.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/scc/1_synth.v"
odb = "build/scc_eco/6_final.odb"
gds = "build/scc_eco/6_final.gds"

[frozen]
start = "build/scc/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update is taken by flavour swaps on the signed-off database, which move no cell, macro or pin"

[[corner]]
name = "SS"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "bench_release_limit16_cycles"
max = 16377
