include = ["signoff/scc_eco.toml"]
name = "scc_eco-ir-ff"

[power]
corner = "FF"
