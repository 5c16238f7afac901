include = "signoff/rast_top.toml"
name = "rast_top-partial"

[power]
workload = "test=partial"
