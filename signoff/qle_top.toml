include = "signoff/qle_top.limits.toml"
design = "designs/qle_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/qle_top/synth.v"
def = "build/qle_top/final.def"
gds = "build/qle_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qle_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qle_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "qle_lane"
lef = "build/qle_lane/abstract/qle_lane.lef"
gds = "build/qle_lane/final.gds"
lib = { slow = "build/qle_lane/abstract/qle_lane_slow.lib", typical = "build/qle_lane/abstract/qle_lane_typical.lib", fast = "build/qle_lane/abstract/qle_lane_fast.lib" }

[[macro]]
name = "qle_stats"
lef = "build/qle_stats/abstract/qle_stats.lef"
gds = "build/qle_stats/final.gds"
lib = { slow = "build/qle_stats/abstract/qle_stats_slow.lib", typical = "build/qle_stats/abstract/qle_stats_typical.lib", fast = "build/qle_stats/abstract/qle_stats_fast.lib" }

# Ports the specification gives no budget: resets and scan on the core clock's
# figure, the AXI reset on the AXI figure
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
