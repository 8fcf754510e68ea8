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
    ["M9", 37.330, 6.330],
    ["M9", 37.330, 9.330],
    ["M9", 37.330, 12.330],
    ["M9", 37.330, 15.330],
    ["M9", 37.330, 18.330],
    ["M9", 37.330, 56.330],
    ["M9", 37.330, 59.330],
    ["M9", 37.330, 62.330],
    ["M9", 37.330, 65.330],
    ["M9", 37.330, 68.330],
    ["M9", 37.330, 106.330],
    ["M9", 37.330, 109.330],
    ["M9", 37.330, 112.330],
    ["M9", 37.330, 115.330],
    ["M9", 37.330, 118.330],
    ["M9", 37.330, 156.330],
    ["M9", 37.330, 159.330],
    ["M9", 37.330, 162.330],
    ["M9", 37.330, 165.330],
    ["M9", 37.330, 168.330],
    ["M9", 37.330, 206.330],
    ["M9", 37.330, 209.330],
    ["M9", 37.330, 212.330],
    ["M9", 37.330, 215.330],
    ["M9", 37.330, 218.330],
    ["M9", 37.330, 256.330],
    ["M9", 37.330, 259.330],
    ["M9", 37.330, 262.330],
    ["M9", 37.330, 265.330],
    ["M9", 37.330, 268.330],
    ["M9", 37.330, 306.330],
    ["M9", 37.330, 309.330],
    ["M9", 37.330, 312.330],
    ["M9", 37.330, 315.330],
    ["M9", 37.330, 318.330],
    ["M9", 37.330, 356.330],
    ["M9", 37.330, 359.330],
    ["M9", 37.330, 362.330],
    ["M9", 37.330, 365.330],
    ["M9", 37.330, 368.330],
    ["M9", 37.330, 406.330],
    ["M9", 37.330, 409.330],
    ["M9", 37.330, 412.330],
    ["M9", 37.330, 415.330],
    ["M9", 37.330, 418.330],
    ["M9", 37.330, 456.330],
    ["M9", 37.330, 459.330],
    ["M9", 37.330, 462.330],
    ["M9", 37.330, 465.330],
    ["M9", 37.330, 468.330],
    ["M9", 37.330, 506.330],
    ["M9", 37.330, 509.330],
    ["M9", 37.330, 512.330],
    ["M9", 37.330, 515.330],
    ["M9", 37.330, 518.330],
    ["M9", 87.330, 6.330],
    ["M9", 87.330, 9.330],
    ["M9", 87.330, 12.330],
    ["M9", 87.330, 15.330],
    ["M9", 87.330, 18.330],
    ["M9", 87.330, 56.330],
    ["M9", 87.330, 59.330],
    ["M9", 87.330, 62.330],
    ["M9", 87.330, 65.330],
    ["M9", 87.330, 68.330],
    ["M9", 87.330, 106.330],
    ["M9", 87.330, 109.330],
    ["M9", 87.330, 112.330],
    ["M9", 87.330, 115.330],
    ["M9", 87.330, 118.330],
    ["M9", 87.330, 156.330],
    ["M9", 87.330, 159.330],
    ["M9", 87.330, 162.330],
    ["M9", 87.330, 165.330],
    ["M9", 87.330, 168.330],
    ["M9", 87.330, 206.330],
    ["M9", 87.330, 209.330],
    ["M9", 87.330, 212.330],
    ["M9", 87.330, 215.330],
    ["M9", 87.330, 218.330],
    ["M9", 87.330, 256.330],
    ["M9", 87.330, 259.330],
    ["M9", 87.330, 262.330],
    ["M9", 87.330, 265.330],
    ["M9", 87.330, 268.330],
    ["M9", 87.330, 306.330],
    ["M9", 87.330, 309.330],
    ["M9", 87.330, 312.330],
    ["M9", 87.330, 315.330],
    ["M9", 87.330, 318.330],
    ["M9", 87.330, 356.330],
    ["M9", 87.330, 359.330],
    ["M9", 87.330, 362.330],
    ["M9", 87.330, 365.330],
    ["M9", 87.330, 368.330],
    ["M9", 87.330, 406.330],
    ["M9", 87.330, 409.330],
    ["M9", 87.330, 412.330],
    ["M9", 87.330, 415.330],
    ["M9", 87.330, 418.330],
    ["M9", 87.330, 456.330],
    ["M9", 87.330, 459.330],
    ["M9", 87.330, 462.330],
    ["M9", 87.330, 465.330],
    ["M9", 87.330, 468.330],
    ["M9", 87.330, 506.330],
    ["M9", 87.330, 509.330],
    ["M9", 87.330, 512.330],
    ["M9", 87.330, 515.330],
    ["M9", 87.330, 518.330],
    ["M9", 137.330, 6.330],
    ["M9", 137.330, 9.330],
    ["M9", 137.330, 12.330],
    ["M9", 137.330, 15.330],
    ["M9", 137.330, 18.330],
    ["M9", 137.330, 56.330],
    ["M9", 137.330, 59.330],
    ["M9", 137.330, 62.330],
    ["M9", 137.330, 65.330],
    ["M9", 137.330, 68.330],
    ["M9", 137.330, 106.330],
    ["M9", 137.330, 109.330],
    ["M9", 137.330, 112.330],
    ["M9", 137.330, 115.330],
    ["M9", 137.330, 118.330],
    ["M9", 137.330, 156.330],
    ["M9", 137.330, 159.330],
    ["M9", 137.330, 162.330],
    ["M9", 137.330, 165.330],
    ["M9", 137.330, 168.330],
    ["M9", 137.330, 206.330],
    ["M9", 137.330, 209.330],
    ["M9", 137.330, 212.330],
    ["M9", 137.330, 215.330],
    ["M9", 137.330, 218.330],
    ["M9", 137.330, 256.330],
    ["M9", 137.330, 259.330],
    ["M9", 137.330, 262.330],
    ["M9", 137.330, 265.330],
    ["M9", 137.330, 268.330],
    ["M9", 137.330, 306.330],
    ["M9", 137.330, 309.330],
    ["M9", 137.330, 312.330],
    ["M9", 137.330, 315.330],
    ["M9", 137.330, 318.330],
    ["M9", 137.330, 356.330],
    ["M9", 137.330, 359.330],
    ["M9", 137.330, 362.330],
    ["M9", 137.330, 365.330],
    ["M9", 137.330, 368.330],
    ["M9", 137.330, 406.330],
    ["M9", 137.330, 409.330],
    ["M9", 137.330, 412.330],
    ["M9", 137.330, 415.330],
    ["M9", 137.330, 418.330],
    ["M9", 137.330, 456.330],
    ["M9", 137.330, 459.330],
    ["M9", 137.330, 462.330],
    ["M9", 137.330, 465.330],
    ["M9", 137.330, 468.330],
    ["M9", 137.330, 506.330],
    ["M9", 137.330, 509.330],
    ["M9", 137.330, 512.330],
    ["M9", 137.330, 515.330],
    ["M9", 137.330, 518.330],
    ["M9", 187.330, 6.330],
    ["M9", 187.330, 9.330],
    ["M9", 187.330, 12.330],
    ["M9", 187.330, 15.330],
    ["M9", 187.330, 18.330],
    ["M9", 187.330, 56.330],
    ["M9", 187.330, 59.330],
    ["M9", 187.330, 62.330],
    ["M9", 187.330, 65.330],
    ["M9", 187.330, 68.330],
    ["M9", 187.330, 106.330],
    ["M9", 187.330, 109.330],
    ["M9", 187.330, 112.330],
    ["M9", 187.330, 115.330],
    ["M9", 187.330, 118.330],
    ["M9", 187.330, 156.330],
    ["M9", 187.330, 159.330],
    ["M9", 187.330, 162.330],
    ["M9", 187.330, 165.330],
    ["M9", 187.330, 168.330],
    ["M9", 187.330, 206.330],
    ["M9", 187.330, 209.330],
    ["M9", 187.330, 212.330],
    ["M9", 187.330, 215.330],
    ["M9", 187.330, 218.330],
    ["M9", 187.330, 256.330],
    ["M9", 187.330, 259.330],
    ["M9", 187.330, 262.330],
    ["M9", 187.330, 265.330],
    ["M9", 187.330, 268.330],
    ["M9", 187.330, 306.330],
    ["M9", 187.330, 309.330],
    ["M9", 187.330, 312.330],
    ["M9", 187.330, 315.330],
    ["M9", 187.330, 318.330],
    ["M9", 187.330, 356.330],
    ["M9", 187.330, 359.330],
    ["M9", 187.330, 362.330],
    ["M9", 187.330, 365.330],
    ["M9", 187.330, 368.330],
    ["M9", 187.330, 406.330],
    ["M9", 187.330, 409.330],
    ["M9", 187.330, 412.330],
    ["M9", 187.330, 415.330],
    ["M9", 187.330, 418.330],
    ["M9", 187.330, 456.330],
    ["M9", 187.330, 459.330],
    ["M9", 187.330, 462.330],
    ["M9", 187.330, 465.330],
    ["M9", 187.330, 468.330],
    ["M9", 187.330, 506.330],
    ["M9", 187.330, 509.330],
    ["M9", 187.330, 512.330],
    ["M9", 187.330, 515.330],
    ["M9", 187.330, 518.330],
    ["M9", 237.330, 6.330],
    ["M9", 237.330, 9.330],
    ["M9", 237.330, 12.330],
    ["M9", 237.330, 15.330],
    ["M9", 237.330, 18.330],
    ["M9", 237.330, 56.330],
    ["M9", 237.330, 59.330],
    ["M9", 237.330, 62.330],
    ["M9", 237.330, 65.330],
    ["M9", 237.330, 68.330],
    ["M9", 237.330, 106.330],
    ["M9", 237.330, 109.330],
    ["M9", 237.330, 112.330],
    ["M9", 237.330, 115.330],
    ["M9", 237.330, 118.330],
    ["M9", 237.330, 156.330],
    ["M9", 237.330, 159.330],
    ["M9", 237.330, 162.330],
    ["M9", 237.330, 165.330],
    ["M9", 237.330, 168.330],
    ["M9", 237.330, 206.330],
    ["M9", 237.330, 209.330],
    ["M9", 237.330, 212.330],
    ["M9", 237.330, 215.330],
    ["M9", 237.330, 218.330],
    ["M9", 237.330, 256.330],
    ["M9", 237.330, 259.330],
    ["M9", 237.330, 262.330],
    ["M9", 237.330, 265.330],
    ["M9", 237.330, 268.330],
    ["M9", 237.330, 306.330],
    ["M9", 237.330, 309.330],
    ["M9", 237.330, 312.330],
    ["M9", 237.330, 315.330],
    ["M9", 237.330, 318.330],
    ["M9", 237.330, 356.330],
    ["M9", 237.330, 359.330],
    ["M9", 237.330, 362.330],
    ["M9", 237.330, 365.330],
    ["M9", 237.330, 368.330],
    ["M9", 237.330, 406.330],
    ["M9", 237.330, 409.330],
    ["M9", 237.330, 412.330],
    ["M9", 237.330, 415.330],
    ["M9", 237.330, 418.330],
    ["M9", 237.330, 456.330],
    ["M9", 237.330, 459.330],
    ["M9", 237.330, 462.330],
    ["M9", 237.330, 465.330],
    ["M9", 237.330, 468.330],
    ["M9", 237.330, 506.330],
    ["M9", 237.330, 509.330],
    ["M9", 237.330, 512.330],
    ["M9", 237.330, 515.330],
    ["M9", 237.330, 518.330],
    ["M9", 287.330, 6.330],
    ["M9", 287.330, 9.330],
    ["M9", 287.330, 12.330],
    ["M9", 287.330, 15.330],
    ["M9", 287.330, 18.330],
    ["M9", 287.330, 56.330],
    ["M9", 287.330, 59.330],
    ["M9", 287.330, 62.330],
    ["M9", 287.330, 65.330],
    ["M9", 287.330, 68.330],
    ["M9", 287.330, 106.330],
    ["M9", 287.330, 109.330],
    ["M9", 287.330, 112.330],
    ["M9", 287.330, 115.330],
    ["M9", 287.330, 118.330],
    ["M9", 287.330, 156.330],
    ["M9", 287.330, 159.330],
    ["M9", 287.330, 162.330],
    ["M9", 287.330, 165.330],
    ["M9", 287.330, 168.330],
    ["M9", 287.330, 206.330],
    ["M9", 287.330, 209.330],
    ["M9", 287.330, 212.330],
    ["M9", 287.330, 215.330],
    ["M9", 287.330, 218.330],
    ["M9", 287.330, 256.330],
    ["M9", 287.330, 259.330],
    ["M9", 287.330, 262.330],
    ["M9", 287.330, 265.330],
    ["M9", 287.330, 268.330],
    ["M9", 287.330, 306.330],
    ["M9", 287.330, 309.330],
    ["M9", 287.330, 312.330],
    ["M9", 287.330, 315.330],
    ["M9", 287.330, 318.330],
    ["M9", 287.330, 356.330],
    ["M9", 287.330, 359.330],
    ["M9", 287.330, 362.330],
    ["M9", 287.330, 365.330],
    ["M9", 287.330, 368.330],
    ["M9", 287.330, 406.330],
    ["M9", 287.330, 409.330],
    ["M9", 287.330, 412.330],
    ["M9", 287.330, 415.330],
    ["M9", 287.330, 418.330],
    ["M9", 287.330, 456.330],
    ["M9", 287.330, 459.330],
    ["M9", 287.330, 462.330],
    ["M9", 287.330, 465.330],
    ["M9", 287.330, 468.330],
    ["M9", 287.330, 506.330],
    ["M9", 287.330, 509.330],
    ["M9", 287.330, 512.330],
    ["M9", 287.330, 515.330],
    ["M9", 287.330, 518.330],
]
