include = "signoff/rast_top.limits.toml"
design = "design.json"

[files]
synth = "build/rast_top/1_synth.v"
odb = "build/rast_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rast_top.scan_shift.sdc"]

[[macro]]
name = "rast_lane"
lef = "build/rast_lane/rast_lane.lef"
lib = { slow = "build/rast_lane/rast_lane_ss.lib", typical = "build/rast_lane/rast_lane_tt.lib", fast = "build/rast_lane/rast_lane_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan ports stand in the RTL with outputs tied low; the flow stitches the chains"
