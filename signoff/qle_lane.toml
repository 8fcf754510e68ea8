include = "signoff/qle_lane.limits.toml"
design = "designs/qle_lane.json"

[files]
synth = "build/qle_lane/synth.v"
def = "build/qle_lane/final.def"
gds = "build/qle_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qle_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qle_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Partition port budgets: the link keeps 275 ps inside the partition and gives
# 413 ps to the other side (doc/spec.rst, Floorplan)
[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
