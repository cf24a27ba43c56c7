include = ["signoff/scc.toml"]
name = "scc-ir-ss"

[power]
corner = "SS"
