include = ["signoff/scc.limits.toml", "signoff/scc_power.toml", "signoff/scc_design.toml", "signoff/scc_unread.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/scc/1_synth.v"
odb = "build/scc/6_final.odb"
gds = "build/scc/6_final.gds"

[[goal]]
figure = "bench_release_limit16_cycles"
max = 16377
