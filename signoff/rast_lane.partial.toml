include = "signoff/rast_lane.toml"
name = "rast_lane-partial"

[power]
workload = "test=partial"
