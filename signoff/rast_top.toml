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
hold = { scan_en = 0, "g_lane*.u_lane/scan_in*" = 0 }
reason = "scan ports stand in the RTL with outputs tied low; the flow stitches the chains. The lanes' scan inputs, which stitching rewires from the scan ports to the lock-up latches, are held too: with scan_en low a lane's outputs do not depend on them, which the lane's own equivalence and RTL checks prove with its scan inputs free"

[[allow]]
what = "unread_input"
names = ["setup_data[496]", "setup_data[497]", "setup_data[498]", "setup_data[499]", "setup_data[500]", "setup_data[501]", "setup_data[502]", "setup_data[503]", "setup_data[504]", "setup_data[505]", "setup_data[506]", "setup_data[507]", "setup_data[508]", "setup_data[509]", "setup_data[510]", "setup_data[511]"]
reason = "bits 511 to 496 are reserved in both kinds of setup packet, and the input stage registers none of them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch on each scan chain join from the top into a lane, open while the clock is low"

[[coverage.exclude]]
module = "rast_input"
text = ["end else if (skid_leave) begin"]
reason = "no input makes the skid hold a packet. setup_ready is registered from a cycle in which the skid, the decoded triangle, the prep and the walker were all empty, and nothing enters them until the accepted packet leaves the skid, so skid_leave is high in the packet's first cycle there"

[[retimed]]
registers = ["u_issue.g_triangle*.entry_beat_n[0]", "u_issue.g_triangle*.entry_beat_n[226]", "u_issue.g_triangle*.entry_beat_n[227]", "u_issue.g_triangle*.entry_beat_n[228]", "u_issue.g_triangle*.entry_beat_n[229]"]
reason = "a triangle beat has its kind bit at 0, held at 1, and no field above bit 225, so bits 226 to 229 are held at 0. The two triangle slots' registers of these five bits have a constant next state, and synthesis replaced them by constants. What they feed (the same bits of the issue register, which tile beats also drive) is compared over random runs"
