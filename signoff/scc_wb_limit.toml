include = ["signoff/scc.limits.toml", "signoff/scc_power.toml", "signoff/scc_design.toml", "signoff/scc_wb_limit_unread.toml",
           "build/scc_wb_limit/frozen.toml"]
design = "build/scc_wb_limit/src/design.json"
patience = 4

[files]
synth = "build/scc_wb_limit/1_synth_reference.v"
odb = "build/scc_wb_limit/6_final.odb"
gds = "build/scc_wb_limit/6_final.gds"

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
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "bench_release_limit16_cycles"
max = 16377
