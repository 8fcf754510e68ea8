include = "signoff/qle_stats.limits.toml"
design = "designs/qle_stats.json"

[files]
synth = "build/qle_stats/synth.v"
def = "build/qle_stats/final.def"
gds = "build/qle_stats/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qle_stats.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qle_stats.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Partition port budgets: the link keeps 275 ps inside the partition and gives
# 413 ps to the other side (doc/spec.rst, Floorplan)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
