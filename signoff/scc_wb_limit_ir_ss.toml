include = ["signoff/scc_wb_limit.toml"]
name = "scc_wb_limit-ir-ss"

[power]
corner = "SS"
