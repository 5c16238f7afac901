include = "signoff/rast_top.toml"
name = "rast_top-idle"

[power]
workload = "test=idle"
