include = ["signoff/rast_top.limits.toml", "signoff/rast_top.sources.toml"]
design = "design.json"

# the routed lane's views; the checks use those of the placed lane
[vars]
lane_views = "build/rast_lane"

[files]
synth = "build/rast_top/1_synth.v"
odb = "build/rast_top/10_final.odb"
gds = "build/rast_top/rast_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rast_top.scan_shift.sdc"]

[[macro]]
name = "rast_lane"
lef = "$lane_views/rast_lane.lef"
gds = "build/rast_lane/rast_lane.gds"
lib = { slow = "$lane_views/rast_lane_ss.lib", typical = "$lane_views/rast_lane_tt.lib", fast = "$lane_views/rast_lane_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan ports stand in the RTL with outputs tied low; the flow stitches the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch on each scan chain join from the top into a lane, open while the clock is low"

[[coverage.exclude]]
module = "rast_input"
text = ["end else if (skid_leave) begin"]
reason = "no input makes the skid hold a packet. setup_ready is registered from a cycle in which the skid, the decoded triangle, the prep and the walker were all empty, and nothing enters them until the accepted packet leaves the skid, so skid_leave is high in the packet's first cycle there"
