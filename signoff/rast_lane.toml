include = "signoff/rast_lane.limits.toml"
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/1_synth.v"
odb = "build/rast_lane/10_final.odb"
gds = "build/rast_lane/rast_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rast_lane.scan_shift.sdc"]

# port budgets from the top's floorplan: the broadcast register sits a few
# microns west of the lane, the wake comes from the broadcast copy of the
# lane's half of the array, pack_ready comes from the packer late, outputs run
# east over one row
[[timing.port]]
name = ["bcast_valid", "bcast_data*"]
modes = ["func"]
input_ns = [0.03, 0.25]

[[timing.port]]
name = ["bcast_wake", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["pack_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["pack_valid", "pack_data*", "bcast_credit*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan ports stand in the RTL with outputs tied low; the flow stitches the chains"

[[allow]]
what = "unread_input"
names = ["bcast_data[229]"]
reason = "bit 229 of a broadcast beat is zero in both kinds of beat and is kept so that the beat has its specified width"
