include = ["signoff/scc_eco.toml"]
name = "scc_eco-ir-ss"

[power]
corner = "SS"
