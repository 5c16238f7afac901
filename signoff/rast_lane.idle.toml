include = "signoff/rast_lane.toml"
name = "rast_lane-idle"

[power]
workload = "test=idle"
