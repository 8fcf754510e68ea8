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

# The registers are 32 bits wide and word-addressed, so the byte offset of an AXI4-Lite address is
# never read.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite registers are 32-bit and word-addressed; address bits 1:0 select a byte and are unused"

# Bits 127:108 of a lane's record are reserved and held at 0 inside the lane, whose own configuration
# lists them as constant outputs. They stay pins for the final revision. A constant pin has no arc in
# the lane's timing view, so the record merge reads it as an unclocked input.
[[crossing]]
scheme = "static"
from = ["u_lane*.slow_req_data[108]", "u_lane*.slow_req_data[109]", "u_lane*.slow_req_data[110]", "u_lane*.slow_req_data[111]",
        "u_lane*.slow_req_data[112]", "u_lane*.slow_req_data[113]", "u_lane*.slow_req_data[114]", "u_lane*.slow_req_data[115]",
        "u_lane*.slow_req_data[116]", "u_lane*.slow_req_data[117]", "u_lane*.slow_req_data[118]", "u_lane*.slow_req_data[119]",
        "u_lane*.slow_req_data[120]", "u_lane*.slow_req_data[121]", "u_lane*.slow_req_data[122]", "u_lane*.slow_req_data[123]",
        "u_lane*.slow_req_data[124]", "u_lane*.slow_req_data[125]", "u_lane*.slow_req_data[126]", "u_lane*.slow_req_data[127]"]
to = ["u_merge.u_output.head_data", "u_merge.u_output.second_data"]
reason = "reserved record bits 127:108, held at 0 inside every lane in both revisions; a constant pin has no clock in the lane's timing view"

# Bumps as the grid's feed points, written by flow/qle_top/bumps.tcl at the floorplan
# (build/qle_top/power_sources.toml) and copied here; redo after a change of the top's outline.
[power]
sources.VDD = [
    ["M9", 18.580, 25.080],
    ["M9", 18.580, 28.080],
    ["M9", 18.580, 31.080],
    ["M9", 18.580, 34.080],
    ["M9", 18.580, 37.080],
    ["M9", 18.580, 75.080],
    ["M9", 18.580, 78.080],
    ["M9", 18.580, 81.080],
    ["M9", 18.580, 84.080],
    ["M9", 18.580, 87.080],
    ["M9", 18.580, 125.080],
    ["M9", 18.580, 128.080],
    ["M9", 18.580, 131.080],
    ["M9", 18.580, 134.080],
    ["M9", 18.580, 137.080],
    ["M9", 18.580, 175.080],
    ["M9", 18.580, 178.080],
    ["M9", 18.580, 181.080],
    ["M9", 18.580, 184.080],
    ["M9", 18.580, 187.080],
    ["M9", 18.580, 225.080],
    ["M9", 18.580, 228.080],
    ["M9", 18.580, 231.080],
    ["M9", 18.580, 234.080],
    ["M9", 18.580, 237.080],
    ["M9", 18.580, 275.080],
    ["M9", 18.580, 278.080],
    ["M9", 18.580, 281.080],
    ["M9", 18.580, 284.080],
    ["M9", 18.580, 287.080],
    ["M9", 18.580, 325.080],
    ["M9", 18.580, 328.080],
    ["M9", 18.580, 331.080],
    ["M9", 18.580, 334.080],
    ["M9", 18.580, 337.080],
    ["M9", 18.580, 375.080],
    ["M9", 18.580, 378.080],
    ["M9", 18.580, 381.080],
    ["M9", 18.580, 384.080],
    ["M9", 18.580, 387.080],
    ["M9", 18.580, 425.080],
    ["M9", 18.580, 428.080],
    ["M9", 18.580, 431.080],
    ["M9", 18.580, 434.080],
    ["M9", 18.580, 437.080],
    ["M9", 18.580, 475.080],
    ["M9", 18.580, 478.080],
    ["M9", 18.580, 481.080],
    ["M9", 18.580, 484.080],
    ["M9", 18.580, 487.080],
    ["M9", 18.580, 525.080],
    ["M9", 18.580, 528.080],
    ["M9", 18.580, 531.080],
    ["M9", 18.580, 534.080],
    ["M9", 18.580, 537.080],
    ["M9", 68.580, 25.080],
    ["M9", 68.580, 28.080],
    ["M9", 68.580, 31.080],
    ["M9", 68.580, 34.080],
    ["M9", 68.580, 37.080],
    ["M9", 68.580, 75.080],
    ["M9", 68.580, 78.080],
    ["M9", 68.580, 81.080],
    ["M9", 68.580, 84.080],
    ["M9", 68.580, 87.080],
    ["M9", 68.580, 125.080],
    ["M9", 68.580, 128.080],
    ["M9", 68.580, 131.080],
    ["M9", 68.580, 134.080],
    ["M9", 68.580, 137.080],
    ["M9", 68.580, 175.080],
    ["M9", 68.580, 178.080],
    ["M9", 68.580, 181.080],
    ["M9", 68.580, 184.080],
    ["M9", 68.580, 187.080],
    ["M9", 68.580, 225.080],
    ["M9", 68.580, 228.080],
    ["M9", 68.580, 231.080],
    ["M9", 68.580, 234.080],
    ["M9", 68.580, 237.080],
    ["M9", 68.580, 275.080],
    ["M9", 68.580, 278.080],
    ["M9", 68.580, 281.080],
    ["M9", 68.580, 284.080],
    ["M9", 68.580, 287.080],
    ["M9", 68.580, 325.080],
    ["M9", 68.580, 328.080],
    ["M9", 68.580, 331.080],
    ["M9", 68.580, 334.080],
    ["M9", 68.580, 337.080],
    ["M9", 68.580, 375.080],
    ["M9", 68.580, 378.080],
    ["M9", 68.580, 381.080],
    ["M9", 68.580, 384.080],
    ["M9", 68.580, 387.080],
    ["M9", 68.580, 425.080],
    ["M9", 68.580, 428.080],
    ["M9", 68.580, 431.080],
    ["M9", 68.580, 434.080],
    ["M9", 68.580, 437.080],
    ["M9", 68.580, 475.080],
    ["M9", 68.580, 478.080],
    ["M9", 68.580, 481.080],
    ["M9", 68.580, 484.080],
    ["M9", 68.580, 487.080],
    ["M9", 68.580, 525.080],
    ["M9", 68.580, 528.080],
    ["M9", 68.580, 531.080],
    ["M9", 68.580, 534.080],
    ["M9", 68.580, 537.080],
    ["M9", 118.580, 25.080],
    ["M9", 118.580, 28.080],
    ["M9", 118.580, 31.080],
    ["M9", 118.580, 34.080],
    ["M9", 118.580, 37.080],
    ["M9", 118.580, 75.080],
    ["M9", 118.580, 78.080],
    ["M9", 118.580, 81.080],
    ["M9", 118.580, 84.080],
    ["M9", 118.580, 87.080],
    ["M9", 118.580, 125.080],
    ["M9", 118.580, 128.080],
    ["M9", 118.580, 131.080],
    ["M9", 118.580, 134.080],
    ["M9", 118.580, 137.080],
    ["M9", 118.580, 175.080],
    ["M9", 118.580, 178.080],
    ["M9", 118.580, 181.080],
    ["M9", 118.580, 184.080],
    ["M9", 118.580, 187.080],
    ["M9", 118.580, 225.080],
    ["M9", 118.580, 228.080],
    ["M9", 118.580, 231.080],
    ["M9", 118.580, 234.080],
    ["M9", 118.580, 237.080],
    ["M9", 118.580, 275.080],
    ["M9", 118.580, 278.080],
    ["M9", 118.580, 281.080],
    ["M9", 118.580, 284.080],
    ["M9", 118.580, 287.080],
    ["M9", 118.580, 325.080],
    ["M9", 118.580, 328.080],
    ["M9", 118.580, 331.080],
    ["M9", 118.580, 334.080],
    ["M9", 118.580, 337.080],
    ["M9", 118.580, 375.080],
    ["M9", 118.580, 378.080],
    ["M9", 118.580, 381.080],
    ["M9", 118.580, 384.080],
    ["M9", 118.580, 387.080],
    ["M9", 118.580, 425.080],
    ["M9", 118.580, 428.080],
    ["M9", 118.580, 431.080],
    ["M9", 118.580, 434.080],
    ["M9", 118.580, 437.080],
    ["M9", 118.580, 475.080],
    ["M9", 118.580, 478.080],
    ["M9", 118.580, 481.080],
    ["M9", 118.580, 484.080],
    ["M9", 118.580, 487.080],
    ["M9", 118.580, 525.080],
    ["M9", 118.580, 528.080],
    ["M9", 118.580, 531.080],
    ["M9", 118.580, 534.080],
    ["M9", 118.580, 537.080],
    ["M9", 168.580, 25.080],
    ["M9", 168.580, 28.080],
    ["M9", 168.580, 31.080],
    ["M9", 168.580, 34.080],
    ["M9", 168.580, 37.080],
    ["M9", 168.580, 75.080],
    ["M9", 168.580, 78.080],
    ["M9", 168.580, 81.080],
    ["M9", 168.580, 84.080],
    ["M9", 168.580, 87.080],
    ["M9", 168.580, 125.080],
    ["M9", 168.580, 128.080],
    ["M9", 168.580, 131.080],
    ["M9", 168.580, 134.080],
    ["M9", 168.580, 137.080],
    ["M9", 168.580, 175.080],
    ["M9", 168.580, 178.080],
    ["M9", 168.580, 181.080],
    ["M9", 168.580, 184.080],
    ["M9", 168.580, 187.080],
    ["M9", 168.580, 225.080],
    ["M9", 168.580, 228.080],
    ["M9", 168.580, 231.080],
    ["M9", 168.580, 234.080],
    ["M9", 168.580, 237.080],
    ["M9", 168.580, 275.080],
    ["M9", 168.580, 278.080],
    ["M9", 168.580, 281.080],
    ["M9", 168.580, 284.080],
    ["M9", 168.580, 287.080],
    ["M9", 168.580, 325.080],
    ["M9", 168.580, 328.080],
    ["M9", 168.580, 331.080],
    ["M9", 168.580, 334.080],
    ["M9", 168.580, 337.080],
    ["M9", 168.580, 375.080],
    ["M9", 168.580, 378.080],
    ["M9", 168.580, 381.080],
    ["M9", 168.580, 384.080],
    ["M9", 168.580, 387.080],
    ["M9", 168.580, 425.080],
    ["M9", 168.580, 428.080],
    ["M9", 168.580, 431.080],
    ["M9", 168.580, 434.080],
    ["M9", 168.580, 437.080],
    ["M9", 168.580, 475.080],
    ["M9", 168.580, 478.080],
    ["M9", 168.580, 481.080],
    ["M9", 168.580, 484.080],
    ["M9", 168.580, 487.080],
    ["M9", 168.580, 525.080],
    ["M9", 168.580, 528.080],
    ["M9", 168.580, 531.080],
    ["M9", 168.580, 534.080],
    ["M9", 168.580, 537.080],
    ["M9", 218.580, 25.080],
    ["M9", 218.580, 28.080],
    ["M9", 218.580, 31.080],
    ["M9", 218.580, 34.080],
    ["M9", 218.580, 37.080],
    ["M9", 218.580, 75.080],
    ["M9", 218.580, 78.080],
    ["M9", 218.580, 81.080],
    ["M9", 218.580, 84.080],
    ["M9", 218.580, 87.080],
    ["M9", 218.580, 125.080],
    ["M9", 218.580, 128.080],
    ["M9", 218.580, 131.080],
    ["M9", 218.580, 134.080],
    ["M9", 218.580, 137.080],
    ["M9", 218.580, 175.080],
    ["M9", 218.580, 178.080],
    ["M9", 218.580, 181.080],
    ["M9", 218.580, 184.080],
    ["M9", 218.580, 187.080],
    ["M9", 218.580, 225.080],
    ["M9", 218.580, 228.080],
    ["M9", 218.580, 231.080],
    ["M9", 218.580, 234.080],
    ["M9", 218.580, 237.080],
    ["M9", 218.580, 275.080],
    ["M9", 218.580, 278.080],
    ["M9", 218.580, 281.080],
    ["M9", 218.580, 284.080],
    ["M9", 218.580, 287.080],
    ["M9", 218.580, 325.080],
    ["M9", 218.580, 328.080],
    ["M9", 218.580, 331.080],
    ["M9", 218.580, 334.080],
    ["M9", 218.580, 337.080],
    ["M9", 218.580, 375.080],
    ["M9", 218.580, 378.080],
    ["M9", 218.580, 381.080],
    ["M9", 218.580, 384.080],
    ["M9", 218.580, 387.080],
    ["M9", 218.580, 425.080],
    ["M9", 218.580, 428.080],
    ["M9", 218.580, 431.080],
    ["M9", 218.580, 434.080],
    ["M9", 218.580, 437.080],
    ["M9", 218.580, 475.080],
    ["M9", 218.580, 478.080],
    ["M9", 218.580, 481.080],
    ["M9", 218.580, 484.080],
    ["M9", 218.580, 487.080],
    ["M9", 218.580, 525.080],
    ["M9", 218.580, 528.080],
    ["M9", 218.580, 531.080],
    ["M9", 218.580, 534.080],
    ["M9", 218.580, 537.080],
    ["M9", 268.580, 25.080],
    ["M9", 268.580, 28.080],
    ["M9", 268.580, 31.080],
    ["M9", 268.580, 34.080],
    ["M9", 268.580, 37.080],
    ["M9", 268.580, 75.080],
    ["M9", 268.580, 78.080],
    ["M9", 268.580, 81.080],
    ["M9", 268.580, 84.080],
    ["M9", 268.580, 87.080],
    ["M9", 268.580, 125.080],
    ["M9", 268.580, 128.080],
    ["M9", 268.580, 131.080],
    ["M9", 268.580, 134.080],
    ["M9", 268.580, 137.080],
    ["M9", 268.580, 175.080],
    ["M9", 268.580, 178.080],
    ["M9", 268.580, 181.080],
    ["M9", 268.580, 184.080],
    ["M9", 268.580, 187.080],
    ["M9", 268.580, 225.080],
    ["M9", 268.580, 228.080],
    ["M9", 268.580, 231.080],
    ["M9", 268.580, 234.080],
    ["M9", 268.580, 237.080],
    ["M9", 268.580, 275.080],
    ["M9", 268.580, 278.080],
    ["M9", 268.580, 281.080],
    ["M9", 268.580, 284.080],
    ["M9", 268.580, 287.080],
    ["M9", 268.580, 325.080],
    ["M9", 268.580, 328.080],
    ["M9", 268.580, 331.080],
    ["M9", 268.580, 334.080],
    ["M9", 268.580, 337.080],
    ["M9", 268.580, 375.080],
    ["M9", 268.580, 378.080],
    ["M9", 268.580, 381.080],
    ["M9", 268.580, 384.080],
    ["M9", 268.580, 387.080],
    ["M9", 268.580, 425.080],
    ["M9", 268.580, 428.080],
    ["M9", 268.580, 431.080],
    ["M9", 268.580, 434.080],
    ["M9", 268.580, 437.080],
    ["M9", 268.580, 475.080],
    ["M9", 268.580, 478.080],
    ["M9", 268.580, 481.080],
    ["M9", 268.580, 484.080],
    ["M9", 268.580, 487.080],
    ["M9", 268.580, 525.080],
    ["M9", 268.580, 528.080],
    ["M9", 268.580, 531.080],
    ["M9", 268.580, 534.080],
    ["M9", 268.580, 537.080],
]
sources.VSS = [
    ["M9", 40.455, 6.330],
    ["M9", 40.455, 9.330],
    ["M9", 40.455, 12.330],
    ["M9", 40.455, 15.330],
    ["M9", 40.455, 18.330],
    ["M9", 40.455, 56.330],
    ["M9", 40.455, 59.330],
    ["M9", 40.455, 62.330],
    ["M9", 40.455, 65.330],
    ["M9", 40.455, 68.330],
    ["M9", 40.455, 106.330],
    ["M9", 40.455, 109.330],
    ["M9", 40.455, 112.330],
    ["M9", 40.455, 115.330],
    ["M9", 40.455, 118.330],
    ["M9", 40.455, 156.330],
    ["M9", 40.455, 159.330],
    ["M9", 40.455, 162.330],
    ["M9", 40.455, 165.330],
    ["M9", 40.455, 168.330],
    ["M9", 40.455, 206.330],
    ["M9", 40.455, 209.330],
    ["M9", 40.455, 212.330],
    ["M9", 40.455, 215.330],
    ["M9", 40.455, 218.330],
    ["M9", 40.455, 256.330],
    ["M9", 40.455, 259.330],
    ["M9", 40.455, 262.330],
    ["M9", 40.455, 265.330],
    ["M9", 40.455, 268.330],
    ["M9", 40.455, 306.330],
    ["M9", 40.455, 309.330],
    ["M9", 40.455, 312.330],
    ["M9", 40.455, 315.330],
    ["M9", 40.455, 318.330],
    ["M9", 40.455, 356.330],
    ["M9", 40.455, 359.330],
    ["M9", 40.455, 362.330],
    ["M9", 40.455, 365.330],
    ["M9", 40.455, 368.330],
    ["M9", 40.455, 406.330],
    ["M9", 40.455, 409.330],
    ["M9", 40.455, 412.330],
    ["M9", 40.455, 415.330],
    ["M9", 40.455, 418.330],
    ["M9", 40.455, 456.330],
    ["M9", 40.455, 459.330],
    ["M9", 40.455, 462.330],
    ["M9", 40.455, 465.330],
    ["M9", 40.455, 468.330],
    ["M9", 40.455, 506.330],
    ["M9", 40.455, 509.330],
    ["M9", 40.455, 512.330],
    ["M9", 40.455, 515.330],
    ["M9", 40.455, 518.330],
    ["M9", 90.455, 6.330],
    ["M9", 90.455, 9.330],
    ["M9", 90.455, 12.330],
    ["M9", 90.455, 15.330],
    ["M9", 90.455, 18.330],
    ["M9", 90.455, 56.330],
    ["M9", 90.455, 59.330],
    ["M9", 90.455, 62.330],
    ["M9", 90.455, 65.330],
    ["M9", 90.455, 68.330],
    ["M9", 90.455, 106.330],
    ["M9", 90.455, 109.330],
    ["M9", 90.455, 112.330],
    ["M9", 90.455, 115.330],
    ["M9", 90.455, 118.330],
    ["M9", 90.455, 156.330],
    ["M9", 90.455, 159.330],
    ["M9", 90.455, 162.330],
    ["M9", 90.455, 165.330],
    ["M9", 90.455, 168.330],
    ["M9", 90.455, 206.330],
    ["M9", 90.455, 209.330],
    ["M9", 90.455, 212.330],
    ["M9", 90.455, 215.330],
    ["M9", 90.455, 218.330],
    ["M9", 90.455, 256.330],
    ["M9", 90.455, 259.330],
    ["M9", 90.455, 262.330],
    ["M9", 90.455, 265.330],
    ["M9", 90.455, 268.330],
    ["M9", 90.455, 306.330],
    ["M9", 90.455, 309.330],
    ["M9", 90.455, 312.330],
    ["M9", 90.455, 315.330],
    ["M9", 90.455, 318.330],
    ["M9", 90.455, 356.330],
    ["M9", 90.455, 359.330],
    ["M9", 90.455, 362.330],
    ["M9", 90.455, 365.330],
    ["M9", 90.455, 368.330],
    ["M9", 90.455, 406.330],
    ["M9", 90.455, 409.330],
    ["M9", 90.455, 412.330],
    ["M9", 90.455, 415.330],
    ["M9", 90.455, 418.330],
    ["M9", 90.455, 456.330],
    ["M9", 90.455, 459.330],
    ["M9", 90.455, 462.330],
    ["M9", 90.455, 465.330],
    ["M9", 90.455, 468.330],
    ["M9", 90.455, 506.330],
    ["M9", 90.455, 509.330],
    ["M9", 90.455, 512.330],
    ["M9", 90.455, 515.330],
    ["M9", 90.455, 518.330],
    ["M9", 140.455, 6.330],
    ["M9", 140.455, 9.330],
    ["M9", 140.455, 12.330],
    ["M9", 140.455, 15.330],
    ["M9", 140.455, 18.330],
    ["M9", 140.455, 56.330],
    ["M9", 140.455, 59.330],
    ["M9", 140.455, 62.330],
    ["M9", 140.455, 65.330],
    ["M9", 140.455, 68.330],
    ["M9", 140.455, 106.330],
    ["M9", 140.455, 109.330],
    ["M9", 140.455, 112.330],
    ["M9", 140.455, 115.330],
    ["M9", 140.455, 118.330],
    ["M9", 140.455, 156.330],
    ["M9", 140.455, 159.330],
    ["M9", 140.455, 162.330],
    ["M9", 140.455, 165.330],
    ["M9", 140.455, 168.330],
    ["M9", 140.455, 206.330],
    ["M9", 140.455, 209.330],
    ["M9", 140.455, 212.330],
    ["M9", 140.455, 215.330],
    ["M9", 140.455, 218.330],
    ["M9", 140.455, 256.330],
    ["M9", 140.455, 259.330],
    ["M9", 140.455, 262.330],
    ["M9", 140.455, 265.330],
    ["M9", 140.455, 268.330],
    ["M9", 140.455, 306.330],
    ["M9", 140.455, 309.330],
    ["M9", 140.455, 312.330],
    ["M9", 140.455, 315.330],
    ["M9", 140.455, 318.330],
    ["M9", 140.455, 356.330],
    ["M9", 140.455, 359.330],
    ["M9", 140.455, 362.330],
    ["M9", 140.455, 365.330],
    ["M9", 140.455, 368.330],
    ["M9", 140.455, 406.330],
    ["M9", 140.455, 409.330],
    ["M9", 140.455, 412.330],
    ["M9", 140.455, 415.330],
    ["M9", 140.455, 418.330],
    ["M9", 140.455, 456.330],
    ["M9", 140.455, 459.330],
    ["M9", 140.455, 462.330],
    ["M9", 140.455, 465.330],
    ["M9", 140.455, 468.330],
    ["M9", 140.455, 506.330],
    ["M9", 140.455, 509.330],
    ["M9", 140.455, 512.330],
    ["M9", 140.455, 515.330],
    ["M9", 140.455, 518.330],
    ["M9", 190.455, 6.330],
    ["M9", 190.455, 9.330],
    ["M9", 190.455, 12.330],
    ["M9", 190.455, 15.330],
    ["M9", 190.455, 18.330],
    ["M9", 190.455, 56.330],
    ["M9", 190.455, 59.330],
    ["M9", 190.455, 62.330],
    ["M9", 190.455, 65.330],
    ["M9", 190.455, 68.330],
    ["M9", 190.455, 106.330],
    ["M9", 190.455, 109.330],
    ["M9", 190.455, 112.330],
    ["M9", 190.455, 115.330],
    ["M9", 190.455, 118.330],
    ["M9", 190.455, 156.330],
    ["M9", 190.455, 159.330],
    ["M9", 190.455, 162.330],
    ["M9", 190.455, 165.330],
    ["M9", 190.455, 168.330],
    ["M9", 190.455, 206.330],
    ["M9", 190.455, 209.330],
    ["M9", 190.455, 212.330],
    ["M9", 190.455, 215.330],
    ["M9", 190.455, 218.330],
    ["M9", 190.455, 256.330],
    ["M9", 190.455, 259.330],
    ["M9", 190.455, 262.330],
    ["M9", 190.455, 265.330],
    ["M9", 190.455, 268.330],
    ["M9", 190.455, 306.330],
    ["M9", 190.455, 309.330],
    ["M9", 190.455, 312.330],
    ["M9", 190.455, 315.330],
    ["M9", 190.455, 318.330],
    ["M9", 190.455, 356.330],
    ["M9", 190.455, 359.330],
    ["M9", 190.455, 362.330],
    ["M9", 190.455, 365.330],
    ["M9", 190.455, 368.330],
    ["M9", 190.455, 406.330],
    ["M9", 190.455, 409.330],
    ["M9", 190.455, 412.330],
    ["M9", 190.455, 415.330],
    ["M9", 190.455, 418.330],
    ["M9", 190.455, 456.330],
    ["M9", 190.455, 459.330],
    ["M9", 190.455, 462.330],
    ["M9", 190.455, 465.330],
    ["M9", 190.455, 468.330],
    ["M9", 190.455, 506.330],
    ["M9", 190.455, 509.330],
    ["M9", 190.455, 512.330],
    ["M9", 190.455, 515.330],
    ["M9", 190.455, 518.330],
    ["M9", 240.455, 6.330],
    ["M9", 240.455, 9.330],
    ["M9", 240.455, 12.330],
    ["M9", 240.455, 15.330],
    ["M9", 240.455, 18.330],
    ["M9", 240.455, 56.330],
    ["M9", 240.455, 59.330],
    ["M9", 240.455, 62.330],
    ["M9", 240.455, 65.330],
    ["M9", 240.455, 68.330],
    ["M9", 240.455, 106.330],
    ["M9", 240.455, 109.330],
    ["M9", 240.455, 112.330],
    ["M9", 240.455, 115.330],
    ["M9", 240.455, 118.330],
    ["M9", 240.455, 156.330],
    ["M9", 240.455, 159.330],
    ["M9", 240.455, 162.330],
    ["M9", 240.455, 165.330],
    ["M9", 240.455, 168.330],
    ["M9", 240.455, 206.330],
    ["M9", 240.455, 209.330],
    ["M9", 240.455, 212.330],
    ["M9", 240.455, 215.330],
    ["M9", 240.455, 218.330],
    ["M9", 240.455, 256.330],
    ["M9", 240.455, 259.330],
    ["M9", 240.455, 262.330],
    ["M9", 240.455, 265.330],
    ["M9", 240.455, 268.330],
    ["M9", 240.455, 306.330],
    ["M9", 240.455, 309.330],
    ["M9", 240.455, 312.330],
    ["M9", 240.455, 315.330],
    ["M9", 240.455, 318.330],
    ["M9", 240.455, 356.330],
    ["M9", 240.455, 359.330],
    ["M9", 240.455, 362.330],
    ["M9", 240.455, 365.330],
    ["M9", 240.455, 368.330],
    ["M9", 240.455, 406.330],
    ["M9", 240.455, 409.330],
    ["M9", 240.455, 412.330],
    ["M9", 240.455, 415.330],
    ["M9", 240.455, 418.330],
    ["M9", 240.455, 456.330],
    ["M9", 240.455, 459.330],
    ["M9", 240.455, 462.330],
    ["M9", 240.455, 465.330],
    ["M9", 240.455, 468.330],
    ["M9", 240.455, 506.330],
    ["M9", 240.455, 509.330],
    ["M9", 240.455, 512.330],
    ["M9", 240.455, 515.330],
    ["M9", 240.455, 518.330],
    ["M9", 290.455, 6.330],
    ["M9", 290.455, 9.330],
    ["M9", 290.455, 12.330],
    ["M9", 290.455, 15.330],
    ["M9", 290.455, 18.330],
    ["M9", 290.455, 56.330],
    ["M9", 290.455, 59.330],
    ["M9", 290.455, 62.330],
    ["M9", 290.455, 65.330],
    ["M9", 290.455, 68.330],
    ["M9", 290.455, 106.330],
    ["M9", 290.455, 109.330],
    ["M9", 290.455, 112.330],
    ["M9", 290.455, 115.330],
    ["M9", 290.455, 118.330],
    ["M9", 290.455, 156.330],
    ["M9", 290.455, 159.330],
    ["M9", 290.455, 162.330],
    ["M9", 290.455, 165.330],
    ["M9", 290.455, 168.330],
    ["M9", 290.455, 206.330],
    ["M9", 290.455, 209.330],
    ["M9", 290.455, 212.330],
    ["M9", 290.455, 215.330],
    ["M9", 290.455, 218.330],
    ["M9", 290.455, 256.330],
    ["M9", 290.455, 259.330],
    ["M9", 290.455, 262.330],
    ["M9", 290.455, 265.330],
    ["M9", 290.455, 268.330],
    ["M9", 290.455, 306.330],
    ["M9", 290.455, 309.330],
    ["M9", 290.455, 312.330],
    ["M9", 290.455, 315.330],
    ["M9", 290.455, 318.330],
    ["M9", 290.455, 356.330],
    ["M9", 290.455, 359.330],
    ["M9", 290.455, 362.330],
    ["M9", 290.455, 365.330],
    ["M9", 290.455, 368.330],
    ["M9", 290.455, 406.330],
    ["M9", 290.455, 409.330],
    ["M9", 290.455, 412.330],
    ["M9", 290.455, 415.330],
    ["M9", 290.455, 418.330],
    ["M9", 290.455, 456.330],
    ["M9", 290.455, 459.330],
    ["M9", 290.455, 462.330],
    ["M9", 290.455, 465.330],
    ["M9", 290.455, 468.330],
    ["M9", 290.455, 506.330],
    ["M9", 290.455, 509.330],
    ["M9", 290.455, 512.330],
    ["M9", 290.455, 515.330],
    ["M9", 290.455, 518.330],
]
