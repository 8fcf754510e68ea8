include = ["signoff/qle_top.limits.toml", "signoff/qle_top.$rev.toml"]
name = "qle_top-$rev"
related_clocks = [["clk", "axi_clk"]]

# Revision: base (exact statement text) or final (literal normalization), chosen with -D rev=final
[vars]
rev = "base"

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
    ["M9", 12.330, 12.580],
    ["M9", 12.330, 15.580],
    ["M9", 12.330, 18.580],
    ["M9", 12.330, 21.580],
    ["M9", 12.330, 24.580],
    ["M9", 12.330, 62.580],
    ["M9", 12.330, 65.580],
    ["M9", 12.330, 68.580],
    ["M9", 12.330, 71.580],
    ["M9", 12.330, 74.580],
    ["M9", 12.330, 112.580],
    ["M9", 12.330, 115.580],
    ["M9", 12.330, 118.580],
    ["M9", 12.330, 121.580],
    ["M9", 12.330, 124.580],
    ["M9", 12.330, 162.580],
    ["M9", 12.330, 165.580],
    ["M9", 12.330, 168.580],
    ["M9", 12.330, 171.580],
    ["M9", 12.330, 174.580],
    ["M9", 12.330, 212.580],
    ["M9", 12.330, 215.580],
    ["M9", 12.330, 218.580],
    ["M9", 12.330, 221.580],
    ["M9", 12.330, 224.580],
    ["M9", 12.330, 262.580],
    ["M9", 12.330, 265.580],
    ["M9", 12.330, 268.580],
    ["M9", 12.330, 271.580],
    ["M9", 12.330, 274.580],
    ["M9", 12.330, 312.580],
    ["M9", 12.330, 315.580],
    ["M9", 12.330, 318.580],
    ["M9", 12.330, 321.580],
    ["M9", 12.330, 324.580],
    ["M9", 12.330, 362.580],
    ["M9", 12.330, 365.580],
    ["M9", 12.330, 368.580],
    ["M9", 12.330, 371.580],
    ["M9", 12.330, 374.580],
    ["M9", 12.330, 412.580],
    ["M9", 12.330, 415.580],
    ["M9", 12.330, 418.580],
    ["M9", 12.330, 421.580],
    ["M9", 12.330, 424.580],
    ["M9", 12.330, 462.580],
    ["M9", 12.330, 465.580],
    ["M9", 12.330, 468.580],
    ["M9", 12.330, 471.580],
    ["M9", 12.330, 474.580],
    ["M9", 12.330, 512.580],
    ["M9", 12.330, 515.580],
    ["M9", 12.330, 518.580],
    ["M9", 12.330, 521.580],
    ["M9", 12.330, 524.580],
    ["M9", 56.080, 12.580],
    ["M9", 56.080, 15.580],
    ["M9", 56.080, 18.580],
    ["M9", 56.080, 21.580],
    ["M9", 56.080, 24.580],
    ["M9", 56.080, 62.580],
    ["M9", 56.080, 65.580],
    ["M9", 56.080, 68.580],
    ["M9", 56.080, 71.580],
    ["M9", 56.080, 74.580],
    ["M9", 56.080, 112.580],
    ["M9", 56.080, 115.580],
    ["M9", 56.080, 118.580],
    ["M9", 56.080, 121.580],
    ["M9", 56.080, 124.580],
    ["M9", 56.080, 162.580],
    ["M9", 56.080, 165.580],
    ["M9", 56.080, 168.580],
    ["M9", 56.080, 171.580],
    ["M9", 56.080, 174.580],
    ["M9", 56.080, 212.580],
    ["M9", 56.080, 215.580],
    ["M9", 56.080, 218.580],
    ["M9", 56.080, 221.580],
    ["M9", 56.080, 224.580],
    ["M9", 56.080, 262.580],
    ["M9", 56.080, 265.580],
    ["M9", 56.080, 268.580],
    ["M9", 56.080, 271.580],
    ["M9", 56.080, 274.580],
    ["M9", 56.080, 312.580],
    ["M9", 56.080, 315.580],
    ["M9", 56.080, 318.580],
    ["M9", 56.080, 321.580],
    ["M9", 56.080, 324.580],
    ["M9", 56.080, 362.580],
    ["M9", 56.080, 365.580],
    ["M9", 56.080, 368.580],
    ["M9", 56.080, 371.580],
    ["M9", 56.080, 374.580],
    ["M9", 56.080, 412.580],
    ["M9", 56.080, 415.580],
    ["M9", 56.080, 418.580],
    ["M9", 56.080, 421.580],
    ["M9", 56.080, 424.580],
    ["M9", 56.080, 462.580],
    ["M9", 56.080, 465.580],
    ["M9", 56.080, 468.580],
    ["M9", 56.080, 471.580],
    ["M9", 56.080, 474.580],
    ["M9", 56.080, 512.580],
    ["M9", 56.080, 515.580],
    ["M9", 56.080, 518.580],
    ["M9", 56.080, 521.580],
    ["M9", 56.080, 524.580],
    ["M9", 106.080, 12.580],
    ["M9", 106.080, 15.580],
    ["M9", 106.080, 18.580],
    ["M9", 106.080, 21.580],
    ["M9", 106.080, 24.580],
    ["M9", 106.080, 62.580],
    ["M9", 106.080, 65.580],
    ["M9", 106.080, 68.580],
    ["M9", 106.080, 71.580],
    ["M9", 106.080, 74.580],
    ["M9", 106.080, 112.580],
    ["M9", 106.080, 115.580],
    ["M9", 106.080, 118.580],
    ["M9", 106.080, 121.580],
    ["M9", 106.080, 124.580],
    ["M9", 106.080, 162.580],
    ["M9", 106.080, 165.580],
    ["M9", 106.080, 168.580],
    ["M9", 106.080, 171.580],
    ["M9", 106.080, 174.580],
    ["M9", 106.080, 212.580],
    ["M9", 106.080, 215.580],
    ["M9", 106.080, 218.580],
    ["M9", 106.080, 221.580],
    ["M9", 106.080, 224.580],
    ["M9", 106.080, 262.580],
    ["M9", 106.080, 265.580],
    ["M9", 106.080, 268.580],
    ["M9", 106.080, 271.580],
    ["M9", 106.080, 274.580],
    ["M9", 106.080, 312.580],
    ["M9", 106.080, 315.580],
    ["M9", 106.080, 318.580],
    ["M9", 106.080, 321.580],
    ["M9", 106.080, 324.580],
    ["M9", 106.080, 362.580],
    ["M9", 106.080, 365.580],
    ["M9", 106.080, 368.580],
    ["M9", 106.080, 371.580],
    ["M9", 106.080, 374.580],
    ["M9", 106.080, 412.580],
    ["M9", 106.080, 415.580],
    ["M9", 106.080, 418.580],
    ["M9", 106.080, 421.580],
    ["M9", 106.080, 424.580],
    ["M9", 106.080, 462.580],
    ["M9", 106.080, 465.580],
    ["M9", 106.080, 468.580],
    ["M9", 106.080, 471.580],
    ["M9", 106.080, 474.580],
    ["M9", 106.080, 512.580],
    ["M9", 106.080, 515.580],
    ["M9", 106.080, 518.580],
    ["M9", 106.080, 521.580],
    ["M9", 106.080, 524.580],
    ["M9", 149.830, 12.580],
    ["M9", 149.830, 15.580],
    ["M9", 149.830, 18.580],
    ["M9", 149.830, 21.580],
    ["M9", 149.830, 24.580],
    ["M9", 149.830, 62.580],
    ["M9", 149.830, 65.580],
    ["M9", 149.830, 68.580],
    ["M9", 149.830, 71.580],
    ["M9", 149.830, 74.580],
    ["M9", 149.830, 112.580],
    ["M9", 149.830, 115.580],
    ["M9", 149.830, 118.580],
    ["M9", 149.830, 121.580],
    ["M9", 149.830, 124.580],
    ["M9", 149.830, 162.580],
    ["M9", 149.830, 165.580],
    ["M9", 149.830, 168.580],
    ["M9", 149.830, 171.580],
    ["M9", 149.830, 174.580],
    ["M9", 149.830, 212.580],
    ["M9", 149.830, 215.580],
    ["M9", 149.830, 218.580],
    ["M9", 149.830, 221.580],
    ["M9", 149.830, 224.580],
    ["M9", 149.830, 262.580],
    ["M9", 149.830, 265.580],
    ["M9", 149.830, 268.580],
    ["M9", 149.830, 271.580],
    ["M9", 149.830, 274.580],
    ["M9", 149.830, 312.580],
    ["M9", 149.830, 315.580],
    ["M9", 149.830, 318.580],
    ["M9", 149.830, 321.580],
    ["M9", 149.830, 324.580],
    ["M9", 149.830, 362.580],
    ["M9", 149.830, 365.580],
    ["M9", 149.830, 368.580],
    ["M9", 149.830, 371.580],
    ["M9", 149.830, 374.580],
    ["M9", 149.830, 412.580],
    ["M9", 149.830, 415.580],
    ["M9", 149.830, 418.580],
    ["M9", 149.830, 421.580],
    ["M9", 149.830, 424.580],
    ["M9", 149.830, 462.580],
    ["M9", 149.830, 465.580],
    ["M9", 149.830, 468.580],
    ["M9", 149.830, 471.580],
    ["M9", 149.830, 474.580],
    ["M9", 149.830, 512.580],
    ["M9", 149.830, 515.580],
    ["M9", 149.830, 518.580],
    ["M9", 149.830, 521.580],
    ["M9", 149.830, 524.580],
    ["M9", 187.330, 12.580],
    ["M9", 187.330, 15.580],
    ["M9", 187.330, 18.580],
    ["M9", 187.330, 21.580],
    ["M9", 187.330, 24.580],
    ["M9", 187.330, 62.580],
    ["M9", 187.330, 65.580],
    ["M9", 187.330, 68.580],
    ["M9", 187.330, 71.580],
    ["M9", 187.330, 74.580],
    ["M9", 187.330, 112.580],
    ["M9", 187.330, 115.580],
    ["M9", 187.330, 118.580],
    ["M9", 187.330, 121.580],
    ["M9", 187.330, 124.580],
    ["M9", 187.330, 162.580],
    ["M9", 187.330, 165.580],
    ["M9", 187.330, 168.580],
    ["M9", 187.330, 171.580],
    ["M9", 187.330, 174.580],
    ["M9", 187.330, 212.580],
    ["M9", 187.330, 215.580],
    ["M9", 187.330, 218.580],
    ["M9", 187.330, 221.580],
    ["M9", 187.330, 224.580],
    ["M9", 187.330, 262.580],
    ["M9", 187.330, 265.580],
    ["M9", 187.330, 268.580],
    ["M9", 187.330, 271.580],
    ["M9", 187.330, 274.580],
    ["M9", 187.330, 312.580],
    ["M9", 187.330, 315.580],
    ["M9", 187.330, 318.580],
    ["M9", 187.330, 321.580],
    ["M9", 187.330, 324.580],
    ["M9", 187.330, 362.580],
    ["M9", 187.330, 365.580],
    ["M9", 187.330, 368.580],
    ["M9", 187.330, 371.580],
    ["M9", 187.330, 374.580],
    ["M9", 187.330, 412.580],
    ["M9", 187.330, 415.580],
    ["M9", 187.330, 418.580],
    ["M9", 187.330, 421.580],
    ["M9", 187.330, 424.580],
    ["M9", 187.330, 462.580],
    ["M9", 187.330, 465.580],
    ["M9", 187.330, 468.580],
    ["M9", 187.330, 471.580],
    ["M9", 187.330, 474.580],
    ["M9", 187.330, 512.580],
    ["M9", 187.330, 515.580],
    ["M9", 187.330, 518.580],
    ["M9", 187.330, 521.580],
    ["M9", 187.330, 524.580],
    ["M9", 231.080, 12.580],
    ["M9", 231.080, 15.580],
    ["M9", 231.080, 18.580],
    ["M9", 231.080, 21.580],
    ["M9", 231.080, 24.580],
    ["M9", 231.080, 62.580],
    ["M9", 231.080, 65.580],
    ["M9", 231.080, 68.580],
    ["M9", 231.080, 71.580],
    ["M9", 231.080, 74.580],
    ["M9", 231.080, 112.580],
    ["M9", 231.080, 115.580],
    ["M9", 231.080, 118.580],
    ["M9", 231.080, 121.580],
    ["M9", 231.080, 124.580],
    ["M9", 231.080, 162.580],
    ["M9", 231.080, 165.580],
    ["M9", 231.080, 168.580],
    ["M9", 231.080, 171.580],
    ["M9", 231.080, 174.580],
    ["M9", 231.080, 212.580],
    ["M9", 231.080, 215.580],
    ["M9", 231.080, 218.580],
    ["M9", 231.080, 221.580],
    ["M9", 231.080, 224.580],
    ["M9", 231.080, 262.580],
    ["M9", 231.080, 265.580],
    ["M9", 231.080, 268.580],
    ["M9", 231.080, 271.580],
    ["M9", 231.080, 274.580],
    ["M9", 231.080, 312.580],
    ["M9", 231.080, 315.580],
    ["M9", 231.080, 318.580],
    ["M9", 231.080, 321.580],
    ["M9", 231.080, 324.580],
    ["M9", 231.080, 362.580],
    ["M9", 231.080, 365.580],
    ["M9", 231.080, 368.580],
    ["M9", 231.080, 371.580],
    ["M9", 231.080, 374.580],
    ["M9", 231.080, 412.580],
    ["M9", 231.080, 415.580],
    ["M9", 231.080, 418.580],
    ["M9", 231.080, 421.580],
    ["M9", 231.080, 424.580],
    ["M9", 231.080, 462.580],
    ["M9", 231.080, 465.580],
    ["M9", 231.080, 468.580],
    ["M9", 231.080, 471.580],
    ["M9", 231.080, 474.580],
    ["M9", 231.080, 512.580],
    ["M9", 231.080, 515.580],
    ["M9", 231.080, 518.580],
    ["M9", 231.080, 521.580],
    ["M9", 231.080, 524.580],
    ["M9", 274.830, 12.580],
    ["M9", 274.830, 15.580],
    ["M9", 274.830, 18.580],
    ["M9", 274.830, 21.580],
    ["M9", 274.830, 24.580],
    ["M9", 274.830, 62.580],
    ["M9", 274.830, 65.580],
    ["M9", 274.830, 68.580],
    ["M9", 274.830, 71.580],
    ["M9", 274.830, 74.580],
    ["M9", 274.830, 112.580],
    ["M9", 274.830, 115.580],
    ["M9", 274.830, 118.580],
    ["M9", 274.830, 121.580],
    ["M9", 274.830, 124.580],
    ["M9", 274.830, 162.580],
    ["M9", 274.830, 165.580],
    ["M9", 274.830, 168.580],
    ["M9", 274.830, 171.580],
    ["M9", 274.830, 174.580],
    ["M9", 274.830, 212.580],
    ["M9", 274.830, 215.580],
    ["M9", 274.830, 218.580],
    ["M9", 274.830, 221.580],
    ["M9", 274.830, 224.580],
    ["M9", 274.830, 262.580],
    ["M9", 274.830, 265.580],
    ["M9", 274.830, 268.580],
    ["M9", 274.830, 271.580],
    ["M9", 274.830, 274.580],
    ["M9", 274.830, 312.580],
    ["M9", 274.830, 315.580],
    ["M9", 274.830, 318.580],
    ["M9", 274.830, 321.580],
    ["M9", 274.830, 324.580],
    ["M9", 274.830, 362.580],
    ["M9", 274.830, 365.580],
    ["M9", 274.830, 368.580],
    ["M9", 274.830, 371.580],
    ["M9", 274.830, 374.580],
    ["M9", 274.830, 412.580],
    ["M9", 274.830, 415.580],
    ["M9", 274.830, 418.580],
    ["M9", 274.830, 421.580],
    ["M9", 274.830, 424.580],
    ["M9", 274.830, 462.580],
    ["M9", 274.830, 465.580],
    ["M9", 274.830, 468.580],
    ["M9", 274.830, 471.580],
    ["M9", 274.830, 474.580],
    ["M9", 274.830, 512.580],
    ["M9", 274.830, 515.580],
    ["M9", 274.830, 518.580],
    ["M9", 274.830, 521.580],
    ["M9", 274.830, 524.580],
]
sources.VSS = [
    ["M9", 15.455, 37.580],
    ["M9", 15.455, 40.580],
    ["M9", 15.455, 43.580],
    ["M9", 15.455, 46.580],
    ["M9", 15.455, 49.580],
    ["M9", 15.455, 87.580],
    ["M9", 15.455, 90.580],
    ["M9", 15.455, 93.580],
    ["M9", 15.455, 96.580],
    ["M9", 15.455, 99.580],
    ["M9", 15.455, 137.580],
    ["M9", 15.455, 140.580],
    ["M9", 15.455, 143.580],
    ["M9", 15.455, 146.580],
    ["M9", 15.455, 149.580],
    ["M9", 15.455, 187.580],
    ["M9", 15.455, 190.580],
    ["M9", 15.455, 193.580],
    ["M9", 15.455, 196.580],
    ["M9", 15.455, 199.580],
    ["M9", 15.455, 237.580],
    ["M9", 15.455, 240.580],
    ["M9", 15.455, 243.580],
    ["M9", 15.455, 246.580],
    ["M9", 15.455, 249.580],
    ["M9", 15.455, 287.580],
    ["M9", 15.455, 290.580],
    ["M9", 15.455, 293.580],
    ["M9", 15.455, 296.580],
    ["M9", 15.455, 299.580],
    ["M9", 15.455, 337.580],
    ["M9", 15.455, 340.580],
    ["M9", 15.455, 343.580],
    ["M9", 15.455, 346.580],
    ["M9", 15.455, 349.580],
    ["M9", 15.455, 387.580],
    ["M9", 15.455, 390.580],
    ["M9", 15.455, 393.580],
    ["M9", 15.455, 396.580],
    ["M9", 15.455, 399.580],
    ["M9", 15.455, 437.580],
    ["M9", 15.455, 440.580],
    ["M9", 15.455, 443.580],
    ["M9", 15.455, 446.580],
    ["M9", 15.455, 449.580],
    ["M9", 15.455, 487.580],
    ["M9", 15.455, 490.580],
    ["M9", 15.455, 493.580],
    ["M9", 15.455, 496.580],
    ["M9", 15.455, 499.580],
    ["M9", 59.205, 37.580],
    ["M9", 59.205, 40.580],
    ["M9", 59.205, 43.580],
    ["M9", 59.205, 46.580],
    ["M9", 59.205, 49.580],
    ["M9", 59.205, 87.580],
    ["M9", 59.205, 90.580],
    ["M9", 59.205, 93.580],
    ["M9", 59.205, 96.580],
    ["M9", 59.205, 99.580],
    ["M9", 59.205, 137.580],
    ["M9", 59.205, 140.580],
    ["M9", 59.205, 143.580],
    ["M9", 59.205, 146.580],
    ["M9", 59.205, 149.580],
    ["M9", 59.205, 187.580],
    ["M9", 59.205, 190.580],
    ["M9", 59.205, 193.580],
    ["M9", 59.205, 196.580],
    ["M9", 59.205, 199.580],
    ["M9", 59.205, 237.580],
    ["M9", 59.205, 240.580],
    ["M9", 59.205, 243.580],
    ["M9", 59.205, 246.580],
    ["M9", 59.205, 249.580],
    ["M9", 59.205, 287.580],
    ["M9", 59.205, 290.580],
    ["M9", 59.205, 293.580],
    ["M9", 59.205, 296.580],
    ["M9", 59.205, 299.580],
    ["M9", 59.205, 337.580],
    ["M9", 59.205, 340.580],
    ["M9", 59.205, 343.580],
    ["M9", 59.205, 346.580],
    ["M9", 59.205, 349.580],
    ["M9", 59.205, 387.580],
    ["M9", 59.205, 390.580],
    ["M9", 59.205, 393.580],
    ["M9", 59.205, 396.580],
    ["M9", 59.205, 399.580],
    ["M9", 59.205, 437.580],
    ["M9", 59.205, 440.580],
    ["M9", 59.205, 443.580],
    ["M9", 59.205, 446.580],
    ["M9", 59.205, 449.580],
    ["M9", 59.205, 487.580],
    ["M9", 59.205, 490.580],
    ["M9", 59.205, 493.580],
    ["M9", 59.205, 496.580],
    ["M9", 59.205, 499.580],
    ["M9", 109.205, 37.580],
    ["M9", 109.205, 40.580],
    ["M9", 109.205, 43.580],
    ["M9", 109.205, 46.580],
    ["M9", 109.205, 49.580],
    ["M9", 109.205, 87.580],
    ["M9", 109.205, 90.580],
    ["M9", 109.205, 93.580],
    ["M9", 109.205, 96.580],
    ["M9", 109.205, 99.580],
    ["M9", 109.205, 137.580],
    ["M9", 109.205, 140.580],
    ["M9", 109.205, 143.580],
    ["M9", 109.205, 146.580],
    ["M9", 109.205, 149.580],
    ["M9", 109.205, 187.580],
    ["M9", 109.205, 190.580],
    ["M9", 109.205, 193.580],
    ["M9", 109.205, 196.580],
    ["M9", 109.205, 199.580],
    ["M9", 109.205, 237.580],
    ["M9", 109.205, 240.580],
    ["M9", 109.205, 243.580],
    ["M9", 109.205, 246.580],
    ["M9", 109.205, 249.580],
    ["M9", 109.205, 287.580],
    ["M9", 109.205, 290.580],
    ["M9", 109.205, 293.580],
    ["M9", 109.205, 296.580],
    ["M9", 109.205, 299.580],
    ["M9", 109.205, 337.580],
    ["M9", 109.205, 340.580],
    ["M9", 109.205, 343.580],
    ["M9", 109.205, 346.580],
    ["M9", 109.205, 349.580],
    ["M9", 109.205, 387.580],
    ["M9", 109.205, 390.580],
    ["M9", 109.205, 393.580],
    ["M9", 109.205, 396.580],
    ["M9", 109.205, 399.580],
    ["M9", 109.205, 437.580],
    ["M9", 109.205, 440.580],
    ["M9", 109.205, 443.580],
    ["M9", 109.205, 446.580],
    ["M9", 109.205, 449.580],
    ["M9", 109.205, 487.580],
    ["M9", 109.205, 490.580],
    ["M9", 109.205, 493.580],
    ["M9", 109.205, 496.580],
    ["M9", 109.205, 499.580],
    ["M9", 152.955, 37.580],
    ["M9", 152.955, 40.580],
    ["M9", 152.955, 43.580],
    ["M9", 152.955, 46.580],
    ["M9", 152.955, 49.580],
    ["M9", 152.955, 87.580],
    ["M9", 152.955, 90.580],
    ["M9", 152.955, 93.580],
    ["M9", 152.955, 96.580],
    ["M9", 152.955, 99.580],
    ["M9", 152.955, 137.580],
    ["M9", 152.955, 140.580],
    ["M9", 152.955, 143.580],
    ["M9", 152.955, 146.580],
    ["M9", 152.955, 149.580],
    ["M9", 152.955, 187.580],
    ["M9", 152.955, 190.580],
    ["M9", 152.955, 193.580],
    ["M9", 152.955, 196.580],
    ["M9", 152.955, 199.580],
    ["M9", 152.955, 237.580],
    ["M9", 152.955, 240.580],
    ["M9", 152.955, 243.580],
    ["M9", 152.955, 246.580],
    ["M9", 152.955, 249.580],
    ["M9", 152.955, 287.580],
    ["M9", 152.955, 290.580],
    ["M9", 152.955, 293.580],
    ["M9", 152.955, 296.580],
    ["M9", 152.955, 299.580],
    ["M9", 152.955, 337.580],
    ["M9", 152.955, 340.580],
    ["M9", 152.955, 343.580],
    ["M9", 152.955, 346.580],
    ["M9", 152.955, 349.580],
    ["M9", 152.955, 387.580],
    ["M9", 152.955, 390.580],
    ["M9", 152.955, 393.580],
    ["M9", 152.955, 396.580],
    ["M9", 152.955, 399.580],
    ["M9", 152.955, 437.580],
    ["M9", 152.955, 440.580],
    ["M9", 152.955, 443.580],
    ["M9", 152.955, 446.580],
    ["M9", 152.955, 449.580],
    ["M9", 152.955, 487.580],
    ["M9", 152.955, 490.580],
    ["M9", 152.955, 493.580],
    ["M9", 152.955, 496.580],
    ["M9", 152.955, 499.580],
    ["M9", 190.455, 37.580],
    ["M9", 190.455, 40.580],
    ["M9", 190.455, 43.580],
    ["M9", 190.455, 46.580],
    ["M9", 190.455, 49.580],
    ["M9", 190.455, 87.580],
    ["M9", 190.455, 90.580],
    ["M9", 190.455, 93.580],
    ["M9", 190.455, 96.580],
    ["M9", 190.455, 99.580],
    ["M9", 190.455, 137.580],
    ["M9", 190.455, 140.580],
    ["M9", 190.455, 143.580],
    ["M9", 190.455, 146.580],
    ["M9", 190.455, 149.580],
    ["M9", 190.455, 187.580],
    ["M9", 190.455, 190.580],
    ["M9", 190.455, 193.580],
    ["M9", 190.455, 196.580],
    ["M9", 190.455, 199.580],
    ["M9", 190.455, 237.580],
    ["M9", 190.455, 240.580],
    ["M9", 190.455, 243.580],
    ["M9", 190.455, 246.580],
    ["M9", 190.455, 249.580],
    ["M9", 190.455, 287.580],
    ["M9", 190.455, 290.580],
    ["M9", 190.455, 293.580],
    ["M9", 190.455, 296.580],
    ["M9", 190.455, 299.580],
    ["M9", 190.455, 337.580],
    ["M9", 190.455, 340.580],
    ["M9", 190.455, 343.580],
    ["M9", 190.455, 346.580],
    ["M9", 190.455, 349.580],
    ["M9", 190.455, 387.580],
    ["M9", 190.455, 390.580],
    ["M9", 190.455, 393.580],
    ["M9", 190.455, 396.580],
    ["M9", 190.455, 399.580],
    ["M9", 190.455, 437.580],
    ["M9", 190.455, 440.580],
    ["M9", 190.455, 443.580],
    ["M9", 190.455, 446.580],
    ["M9", 190.455, 449.580],
    ["M9", 190.455, 487.580],
    ["M9", 190.455, 490.580],
    ["M9", 190.455, 493.580],
    ["M9", 190.455, 496.580],
    ["M9", 190.455, 499.580],
    ["M9", 234.205, 37.580],
    ["M9", 234.205, 40.580],
    ["M9", 234.205, 43.580],
    ["M9", 234.205, 46.580],
    ["M9", 234.205, 49.580],
    ["M9", 234.205, 87.580],
    ["M9", 234.205, 90.580],
    ["M9", 234.205, 93.580],
    ["M9", 234.205, 96.580],
    ["M9", 234.205, 99.580],
    ["M9", 234.205, 137.580],
    ["M9", 234.205, 140.580],
    ["M9", 234.205, 143.580],
    ["M9", 234.205, 146.580],
    ["M9", 234.205, 149.580],
    ["M9", 234.205, 187.580],
    ["M9", 234.205, 190.580],
    ["M9", 234.205, 193.580],
    ["M9", 234.205, 196.580],
    ["M9", 234.205, 199.580],
    ["M9", 234.205, 237.580],
    ["M9", 234.205, 240.580],
    ["M9", 234.205, 243.580],
    ["M9", 234.205, 246.580],
    ["M9", 234.205, 249.580],
    ["M9", 234.205, 287.580],
    ["M9", 234.205, 290.580],
    ["M9", 234.205, 293.580],
    ["M9", 234.205, 296.580],
    ["M9", 234.205, 299.580],
    ["M9", 234.205, 337.580],
    ["M9", 234.205, 340.580],
    ["M9", 234.205, 343.580],
    ["M9", 234.205, 346.580],
    ["M9", 234.205, 349.580],
    ["M9", 234.205, 387.580],
    ["M9", 234.205, 390.580],
    ["M9", 234.205, 393.580],
    ["M9", 234.205, 396.580],
    ["M9", 234.205, 399.580],
    ["M9", 234.205, 437.580],
    ["M9", 234.205, 440.580],
    ["M9", 234.205, 443.580],
    ["M9", 234.205, 446.580],
    ["M9", 234.205, 449.580],
    ["M9", 234.205, 487.580],
    ["M9", 234.205, 490.580],
    ["M9", 234.205, 493.580],
    ["M9", 234.205, 496.580],
    ["M9", 234.205, 499.580],
    ["M9", 271.705, 37.580],
    ["M9", 271.705, 40.580],
    ["M9", 271.705, 43.580],
    ["M9", 271.705, 46.580],
    ["M9", 271.705, 49.580],
    ["M9", 271.705, 87.580],
    ["M9", 271.705, 90.580],
    ["M9", 271.705, 93.580],
    ["M9", 271.705, 96.580],
    ["M9", 271.705, 99.580],
    ["M9", 271.705, 137.580],
    ["M9", 271.705, 140.580],
    ["M9", 271.705, 143.580],
    ["M9", 271.705, 146.580],
    ["M9", 271.705, 149.580],
    ["M9", 271.705, 187.580],
    ["M9", 271.705, 190.580],
    ["M9", 271.705, 193.580],
    ["M9", 271.705, 196.580],
    ["M9", 271.705, 199.580],
    ["M9", 271.705, 237.580],
    ["M9", 271.705, 240.580],
    ["M9", 271.705, 243.580],
    ["M9", 271.705, 246.580],
    ["M9", 271.705, 249.580],
    ["M9", 271.705, 287.580],
    ["M9", 271.705, 290.580],
    ["M9", 271.705, 293.580],
    ["M9", 271.705, 296.580],
    ["M9", 271.705, 299.580],
    ["M9", 271.705, 337.580],
    ["M9", 271.705, 340.580],
    ["M9", 271.705, 343.580],
    ["M9", 271.705, 346.580],
    ["M9", 271.705, 349.580],
    ["M9", 271.705, 387.580],
    ["M9", 271.705, 390.580],
    ["M9", 271.705, 393.580],
    ["M9", 271.705, 396.580],
    ["M9", 271.705, 399.580],
    ["M9", 271.705, 437.580],
    ["M9", 271.705, 440.580],
    ["M9", 271.705, 443.580],
    ["M9", 271.705, 446.580],
    ["M9", 271.705, 449.580],
    ["M9", 271.705, 487.580],
    ["M9", 271.705, 490.580],
    ["M9", 271.705, 493.580],
    ["M9", 271.705, 496.580],
    ["M9", 271.705, 499.580],
]
