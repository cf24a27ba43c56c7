include = ["signoff/scc.toml"]
name = "scc-ir-ff"

[power]
corner = "FF"
