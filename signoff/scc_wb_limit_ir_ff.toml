include = ["signoff/scc_wb_limit.toml"]
name = "scc_wb_limit-ir-ff"

[power]
corner = "FF"
