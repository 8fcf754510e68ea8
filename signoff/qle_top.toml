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
    ["M9", 12.330, 6.330],
    ["M9", 12.330, 9.330],
    ["M9", 12.330, 12.330],
    ["M9", 12.330, 15.330],
    ["M9", 12.330, 18.330],
    ["M9", 12.330, 56.330],
    ["M9", 12.330, 59.330],
    ["M9", 12.330, 62.330],
    ["M9", 12.330, 65.330],
    ["M9", 12.330, 68.330],
    ["M9", 12.330, 106.330],
    ["M9", 12.330, 109.330],
    ["M9", 12.330, 112.330],
    ["M9", 12.330, 115.330],
    ["M9", 12.330, 118.330],
    ["M9", 12.330, 156.330],
    ["M9", 12.330, 159.330],
    ["M9", 12.330, 162.330],
    ["M9", 12.330, 165.330],
    ["M9", 12.330, 168.330],
    ["M9", 12.330, 206.330],
    ["M9", 12.330, 209.330],
    ["M9", 12.330, 212.330],
    ["M9", 12.330, 215.330],
    ["M9", 12.330, 218.330],
    ["M9", 12.330, 256.330],
    ["M9", 12.330, 259.330],
    ["M9", 12.330, 262.330],
    ["M9", 12.330, 265.330],
    ["M9", 12.330, 268.330],
    ["M9", 12.330, 306.330],
    ["M9", 12.330, 309.330],
    ["M9", 12.330, 312.330],
    ["M9", 12.330, 315.330],
    ["M9", 12.330, 318.330],
    ["M9", 12.330, 356.330],
    ["M9", 12.330, 359.330],
    ["M9", 12.330, 362.330],
    ["M9", 12.330, 365.330],
    ["M9", 12.330, 368.330],
    ["M9", 12.330, 406.330],
    ["M9", 12.330, 409.330],
    ["M9", 12.330, 412.330],
    ["M9", 12.330, 415.330],
    ["M9", 12.330, 418.330],
    ["M9", 12.330, 456.330],
    ["M9", 12.330, 459.330],
    ["M9", 12.330, 462.330],
    ["M9", 12.330, 465.330],
    ["M9", 12.330, 468.330],
    ["M9", 12.330, 506.330],
    ["M9", 12.330, 509.330],
    ["M9", 12.330, 512.330],
    ["M9", 12.330, 515.330],
    ["M9", 12.330, 518.330],
    ["M9", 56.080, 6.330],
    ["M9", 56.080, 9.330],
    ["M9", 56.080, 12.330],
    ["M9", 56.080, 15.330],
    ["M9", 56.080, 18.330],
    ["M9", 56.080, 56.330],
    ["M9", 56.080, 59.330],
    ["M9", 56.080, 62.330],
    ["M9", 56.080, 65.330],
    ["M9", 56.080, 68.330],
    ["M9", 56.080, 106.330],
    ["M9", 56.080, 109.330],
    ["M9", 56.080, 112.330],
    ["M9", 56.080, 115.330],
    ["M9", 56.080, 118.330],
    ["M9", 56.080, 156.330],
    ["M9", 56.080, 159.330],
    ["M9", 56.080, 162.330],
    ["M9", 56.080, 165.330],
    ["M9", 56.080, 168.330],
    ["M9", 56.080, 206.330],
    ["M9", 56.080, 209.330],
    ["M9", 56.080, 212.330],
    ["M9", 56.080, 215.330],
    ["M9", 56.080, 218.330],
    ["M9", 56.080, 256.330],
    ["M9", 56.080, 259.330],
    ["M9", 56.080, 262.330],
    ["M9", 56.080, 265.330],
    ["M9", 56.080, 268.330],
    ["M9", 56.080, 306.330],
    ["M9", 56.080, 309.330],
    ["M9", 56.080, 312.330],
    ["M9", 56.080, 315.330],
    ["M9", 56.080, 318.330],
    ["M9", 56.080, 356.330],
    ["M9", 56.080, 359.330],
    ["M9", 56.080, 362.330],
    ["M9", 56.080, 365.330],
    ["M9", 56.080, 368.330],
    ["M9", 56.080, 406.330],
    ["M9", 56.080, 409.330],
    ["M9", 56.080, 412.330],
    ["M9", 56.080, 415.330],
    ["M9", 56.080, 418.330],
    ["M9", 56.080, 456.330],
    ["M9", 56.080, 459.330],
    ["M9", 56.080, 462.330],
    ["M9", 56.080, 465.330],
    ["M9", 56.080, 468.330],
    ["M9", 56.080, 506.330],
    ["M9", 56.080, 509.330],
    ["M9", 56.080, 512.330],
    ["M9", 56.080, 515.330],
    ["M9", 56.080, 518.330],
    ["M9", 106.080, 6.330],
    ["M9", 106.080, 9.330],
    ["M9", 106.080, 12.330],
    ["M9", 106.080, 15.330],
    ["M9", 106.080, 18.330],
    ["M9", 106.080, 56.330],
    ["M9", 106.080, 59.330],
    ["M9", 106.080, 62.330],
    ["M9", 106.080, 65.330],
    ["M9", 106.080, 68.330],
    ["M9", 106.080, 106.330],
    ["M9", 106.080, 109.330],
    ["M9", 106.080, 112.330],
    ["M9", 106.080, 115.330],
    ["M9", 106.080, 118.330],
    ["M9", 106.080, 156.330],
    ["M9", 106.080, 159.330],
    ["M9", 106.080, 162.330],
    ["M9", 106.080, 165.330],
    ["M9", 106.080, 168.330],
    ["M9", 106.080, 206.330],
    ["M9", 106.080, 209.330],
    ["M9", 106.080, 212.330],
    ["M9", 106.080, 215.330],
    ["M9", 106.080, 218.330],
    ["M9", 106.080, 256.330],
    ["M9", 106.080, 259.330],
    ["M9", 106.080, 262.330],
    ["M9", 106.080, 265.330],
    ["M9", 106.080, 268.330],
    ["M9", 106.080, 306.330],
    ["M9", 106.080, 309.330],
    ["M9", 106.080, 312.330],
    ["M9", 106.080, 315.330],
    ["M9", 106.080, 318.330],
    ["M9", 106.080, 356.330],
    ["M9", 106.080, 359.330],
    ["M9", 106.080, 362.330],
    ["M9", 106.080, 365.330],
    ["M9", 106.080, 368.330],
    ["M9", 106.080, 406.330],
    ["M9", 106.080, 409.330],
    ["M9", 106.080, 412.330],
    ["M9", 106.080, 415.330],
    ["M9", 106.080, 418.330],
    ["M9", 106.080, 456.330],
    ["M9", 106.080, 459.330],
    ["M9", 106.080, 462.330],
    ["M9", 106.080, 465.330],
    ["M9", 106.080, 468.330],
    ["M9", 106.080, 506.330],
    ["M9", 106.080, 509.330],
    ["M9", 106.080, 512.330],
    ["M9", 106.080, 515.330],
    ["M9", 106.080, 518.330],
    ["M9", 149.830, 6.330],
    ["M9", 149.830, 9.330],
    ["M9", 149.830, 12.330],
    ["M9", 149.830, 15.330],
    ["M9", 149.830, 18.330],
    ["M9", 149.830, 56.330],
    ["M9", 149.830, 59.330],
    ["M9", 149.830, 62.330],
    ["M9", 149.830, 65.330],
    ["M9", 149.830, 68.330],
    ["M9", 149.830, 106.330],
    ["M9", 149.830, 109.330],
    ["M9", 149.830, 112.330],
    ["M9", 149.830, 115.330],
    ["M9", 149.830, 118.330],
    ["M9", 149.830, 156.330],
    ["M9", 149.830, 159.330],
    ["M9", 149.830, 162.330],
    ["M9", 149.830, 165.330],
    ["M9", 149.830, 168.330],
    ["M9", 149.830, 206.330],
    ["M9", 149.830, 209.330],
    ["M9", 149.830, 212.330],
    ["M9", 149.830, 215.330],
    ["M9", 149.830, 218.330],
    ["M9", 149.830, 256.330],
    ["M9", 149.830, 259.330],
    ["M9", 149.830, 262.330],
    ["M9", 149.830, 265.330],
    ["M9", 149.830, 268.330],
    ["M9", 149.830, 306.330],
    ["M9", 149.830, 309.330],
    ["M9", 149.830, 312.330],
    ["M9", 149.830, 315.330],
    ["M9", 149.830, 318.330],
    ["M9", 149.830, 356.330],
    ["M9", 149.830, 359.330],
    ["M9", 149.830, 362.330],
    ["M9", 149.830, 365.330],
    ["M9", 149.830, 368.330],
    ["M9", 149.830, 406.330],
    ["M9", 149.830, 409.330],
    ["M9", 149.830, 412.330],
    ["M9", 149.830, 415.330],
    ["M9", 149.830, 418.330],
    ["M9", 149.830, 456.330],
    ["M9", 149.830, 459.330],
    ["M9", 149.830, 462.330],
    ["M9", 149.830, 465.330],
    ["M9", 149.830, 468.330],
    ["M9", 149.830, 506.330],
    ["M9", 149.830, 509.330],
    ["M9", 149.830, 512.330],
    ["M9", 149.830, 515.330],
    ["M9", 149.830, 518.330],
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
    ["M9", 231.080, 6.330],
    ["M9", 231.080, 9.330],
    ["M9", 231.080, 12.330],
    ["M9", 231.080, 15.330],
    ["M9", 231.080, 18.330],
    ["M9", 231.080, 56.330],
    ["M9", 231.080, 59.330],
    ["M9", 231.080, 62.330],
    ["M9", 231.080, 65.330],
    ["M9", 231.080, 68.330],
    ["M9", 231.080, 106.330],
    ["M9", 231.080, 109.330],
    ["M9", 231.080, 112.330],
    ["M9", 231.080, 115.330],
    ["M9", 231.080, 118.330],
    ["M9", 231.080, 156.330],
    ["M9", 231.080, 159.330],
    ["M9", 231.080, 162.330],
    ["M9", 231.080, 165.330],
    ["M9", 231.080, 168.330],
    ["M9", 231.080, 206.330],
    ["M9", 231.080, 209.330],
    ["M9", 231.080, 212.330],
    ["M9", 231.080, 215.330],
    ["M9", 231.080, 218.330],
    ["M9", 231.080, 256.330],
    ["M9", 231.080, 259.330],
    ["M9", 231.080, 262.330],
    ["M9", 231.080, 265.330],
    ["M9", 231.080, 268.330],
    ["M9", 231.080, 306.330],
    ["M9", 231.080, 309.330],
    ["M9", 231.080, 312.330],
    ["M9", 231.080, 315.330],
    ["M9", 231.080, 318.330],
    ["M9", 231.080, 356.330],
    ["M9", 231.080, 359.330],
    ["M9", 231.080, 362.330],
    ["M9", 231.080, 365.330],
    ["M9", 231.080, 368.330],
    ["M9", 231.080, 406.330],
    ["M9", 231.080, 409.330],
    ["M9", 231.080, 412.330],
    ["M9", 231.080, 415.330],
    ["M9", 231.080, 418.330],
    ["M9", 231.080, 456.330],
    ["M9", 231.080, 459.330],
    ["M9", 231.080, 462.330],
    ["M9", 231.080, 465.330],
    ["M9", 231.080, 468.330],
    ["M9", 231.080, 506.330],
    ["M9", 231.080, 509.330],
    ["M9", 231.080, 512.330],
    ["M9", 231.080, 515.330],
    ["M9", 231.080, 518.330],
    ["M9", 274.830, 6.330],
    ["M9", 274.830, 9.330],
    ["M9", 274.830, 12.330],
    ["M9", 274.830, 15.330],
    ["M9", 274.830, 18.330],
    ["M9", 274.830, 56.330],
    ["M9", 274.830, 59.330],
    ["M9", 274.830, 62.330],
    ["M9", 274.830, 65.330],
    ["M9", 274.830, 68.330],
    ["M9", 274.830, 106.330],
    ["M9", 274.830, 109.330],
    ["M9", 274.830, 112.330],
    ["M9", 274.830, 115.330],
    ["M9", 274.830, 118.330],
    ["M9", 274.830, 156.330],
    ["M9", 274.830, 159.330],
    ["M9", 274.830, 162.330],
    ["M9", 274.830, 165.330],
    ["M9", 274.830, 168.330],
    ["M9", 274.830, 206.330],
    ["M9", 274.830, 209.330],
    ["M9", 274.830, 212.330],
    ["M9", 274.830, 215.330],
    ["M9", 274.830, 218.330],
    ["M9", 274.830, 256.330],
    ["M9", 274.830, 259.330],
    ["M9", 274.830, 262.330],
    ["M9", 274.830, 265.330],
    ["M9", 274.830, 268.330],
    ["M9", 274.830, 306.330],
    ["M9", 274.830, 309.330],
    ["M9", 274.830, 312.330],
    ["M9", 274.830, 315.330],
    ["M9", 274.830, 318.330],
    ["M9", 274.830, 356.330],
    ["M9", 274.830, 359.330],
    ["M9", 274.830, 362.330],
    ["M9", 274.830, 365.330],
    ["M9", 274.830, 368.330],
    ["M9", 274.830, 406.330],
    ["M9", 274.830, 409.330],
    ["M9", 274.830, 412.330],
    ["M9", 274.830, 415.330],
    ["M9", 274.830, 418.330],
    ["M9", 274.830, 456.330],
    ["M9", 274.830, 459.330],
    ["M9", 274.830, 462.330],
    ["M9", 274.830, 465.330],
    ["M9", 274.830, 468.330],
    ["M9", 274.830, 506.330],
    ["M9", 274.830, 509.330],
    ["M9", 274.830, 512.330],
    ["M9", 274.830, 515.330],
    ["M9", 274.830, 518.330],
]
sources.VSS = [
    ["M9", 15.455, 31.330],
    ["M9", 15.455, 34.330],
    ["M9", 15.455, 37.330],
    ["M9", 15.455, 40.330],
    ["M9", 15.455, 43.330],
    ["M9", 15.455, 81.330],
    ["M9", 15.455, 84.330],
    ["M9", 15.455, 87.330],
    ["M9", 15.455, 90.330],
    ["M9", 15.455, 93.330],
    ["M9", 15.455, 131.330],
    ["M9", 15.455, 134.330],
    ["M9", 15.455, 137.330],
    ["M9", 15.455, 140.330],
    ["M9", 15.455, 143.330],
    ["M9", 15.455, 181.330],
    ["M9", 15.455, 184.330],
    ["M9", 15.455, 187.330],
    ["M9", 15.455, 190.330],
    ["M9", 15.455, 193.330],
    ["M9", 15.455, 231.330],
    ["M9", 15.455, 234.330],
    ["M9", 15.455, 237.330],
    ["M9", 15.455, 240.330],
    ["M9", 15.455, 243.330],
    ["M9", 15.455, 281.330],
    ["M9", 15.455, 284.330],
    ["M9", 15.455, 287.330],
    ["M9", 15.455, 290.330],
    ["M9", 15.455, 293.330],
    ["M9", 15.455, 331.330],
    ["M9", 15.455, 334.330],
    ["M9", 15.455, 337.330],
    ["M9", 15.455, 340.330],
    ["M9", 15.455, 343.330],
    ["M9", 15.455, 381.330],
    ["M9", 15.455, 384.330],
    ["M9", 15.455, 387.330],
    ["M9", 15.455, 390.330],
    ["M9", 15.455, 393.330],
    ["M9", 15.455, 431.330],
    ["M9", 15.455, 434.330],
    ["M9", 15.455, 437.330],
    ["M9", 15.455, 440.330],
    ["M9", 15.455, 443.330],
    ["M9", 15.455, 481.330],
    ["M9", 15.455, 484.330],
    ["M9", 15.455, 487.330],
    ["M9", 15.455, 490.330],
    ["M9", 15.455, 493.330],
    ["M9", 15.455, 531.330],
    ["M9", 15.455, 534.330],
    ["M9", 15.455, 537.330],
    ["M9", 15.455, 540.330],
    ["M9", 15.455, 543.330],
    ["M9", 59.205, 31.330],
    ["M9", 59.205, 34.330],
    ["M9", 59.205, 37.330],
    ["M9", 59.205, 40.330],
    ["M9", 59.205, 43.330],
    ["M9", 59.205, 81.330],
    ["M9", 59.205, 84.330],
    ["M9", 59.205, 87.330],
    ["M9", 59.205, 90.330],
    ["M9", 59.205, 93.330],
    ["M9", 59.205, 131.330],
    ["M9", 59.205, 134.330],
    ["M9", 59.205, 137.330],
    ["M9", 59.205, 140.330],
    ["M9", 59.205, 143.330],
    ["M9", 59.205, 181.330],
    ["M9", 59.205, 184.330],
    ["M9", 59.205, 187.330],
    ["M9", 59.205, 190.330],
    ["M9", 59.205, 193.330],
    ["M9", 59.205, 231.330],
    ["M9", 59.205, 234.330],
    ["M9", 59.205, 237.330],
    ["M9", 59.205, 240.330],
    ["M9", 59.205, 243.330],
    ["M9", 59.205, 281.330],
    ["M9", 59.205, 284.330],
    ["M9", 59.205, 287.330],
    ["M9", 59.205, 290.330],
    ["M9", 59.205, 293.330],
    ["M9", 59.205, 331.330],
    ["M9", 59.205, 334.330],
    ["M9", 59.205, 337.330],
    ["M9", 59.205, 340.330],
    ["M9", 59.205, 343.330],
    ["M9", 59.205, 381.330],
    ["M9", 59.205, 384.330],
    ["M9", 59.205, 387.330],
    ["M9", 59.205, 390.330],
    ["M9", 59.205, 393.330],
    ["M9", 59.205, 431.330],
    ["M9", 59.205, 434.330],
    ["M9", 59.205, 437.330],
    ["M9", 59.205, 440.330],
    ["M9", 59.205, 443.330],
    ["M9", 59.205, 481.330],
    ["M9", 59.205, 484.330],
    ["M9", 59.205, 487.330],
    ["M9", 59.205, 490.330],
    ["M9", 59.205, 493.330],
    ["M9", 59.205, 531.330],
    ["M9", 59.205, 534.330],
    ["M9", 59.205, 537.330],
    ["M9", 59.205, 540.330],
    ["M9", 59.205, 543.330],
    ["M9", 109.205, 31.330],
    ["M9", 109.205, 34.330],
    ["M9", 109.205, 37.330],
    ["M9", 109.205, 40.330],
    ["M9", 109.205, 43.330],
    ["M9", 109.205, 81.330],
    ["M9", 109.205, 84.330],
    ["M9", 109.205, 87.330],
    ["M9", 109.205, 90.330],
    ["M9", 109.205, 93.330],
    ["M9", 109.205, 131.330],
    ["M9", 109.205, 134.330],
    ["M9", 109.205, 137.330],
    ["M9", 109.205, 140.330],
    ["M9", 109.205, 143.330],
    ["M9", 109.205, 181.330],
    ["M9", 109.205, 184.330],
    ["M9", 109.205, 187.330],
    ["M9", 109.205, 190.330],
    ["M9", 109.205, 193.330],
    ["M9", 109.205, 231.330],
    ["M9", 109.205, 234.330],
    ["M9", 109.205, 237.330],
    ["M9", 109.205, 240.330],
    ["M9", 109.205, 243.330],
    ["M9", 109.205, 281.330],
    ["M9", 109.205, 284.330],
    ["M9", 109.205, 287.330],
    ["M9", 109.205, 290.330],
    ["M9", 109.205, 293.330],
    ["M9", 109.205, 331.330],
    ["M9", 109.205, 334.330],
    ["M9", 109.205, 337.330],
    ["M9", 109.205, 340.330],
    ["M9", 109.205, 343.330],
    ["M9", 109.205, 381.330],
    ["M9", 109.205, 384.330],
    ["M9", 109.205, 387.330],
    ["M9", 109.205, 390.330],
    ["M9", 109.205, 393.330],
    ["M9", 109.205, 431.330],
    ["M9", 109.205, 434.330],
    ["M9", 109.205, 437.330],
    ["M9", 109.205, 440.330],
    ["M9", 109.205, 443.330],
    ["M9", 109.205, 481.330],
    ["M9", 109.205, 484.330],
    ["M9", 109.205, 487.330],
    ["M9", 109.205, 490.330],
    ["M9", 109.205, 493.330],
    ["M9", 109.205, 531.330],
    ["M9", 109.205, 534.330],
    ["M9", 109.205, 537.330],
    ["M9", 109.205, 540.330],
    ["M9", 109.205, 543.330],
    ["M9", 152.955, 31.330],
    ["M9", 152.955, 34.330],
    ["M9", 152.955, 37.330],
    ["M9", 152.955, 40.330],
    ["M9", 152.955, 43.330],
    ["M9", 152.955, 81.330],
    ["M9", 152.955, 84.330],
    ["M9", 152.955, 87.330],
    ["M9", 152.955, 90.330],
    ["M9", 152.955, 93.330],
    ["M9", 152.955, 131.330],
    ["M9", 152.955, 134.330],
    ["M9", 152.955, 137.330],
    ["M9", 152.955, 140.330],
    ["M9", 152.955, 143.330],
    ["M9", 152.955, 181.330],
    ["M9", 152.955, 184.330],
    ["M9", 152.955, 187.330],
    ["M9", 152.955, 190.330],
    ["M9", 152.955, 193.330],
    ["M9", 152.955, 231.330],
    ["M9", 152.955, 234.330],
    ["M9", 152.955, 237.330],
    ["M9", 152.955, 240.330],
    ["M9", 152.955, 243.330],
    ["M9", 152.955, 281.330],
    ["M9", 152.955, 284.330],
    ["M9", 152.955, 287.330],
    ["M9", 152.955, 290.330],
    ["M9", 152.955, 293.330],
    ["M9", 152.955, 331.330],
    ["M9", 152.955, 334.330],
    ["M9", 152.955, 337.330],
    ["M9", 152.955, 340.330],
    ["M9", 152.955, 343.330],
    ["M9", 152.955, 381.330],
    ["M9", 152.955, 384.330],
    ["M9", 152.955, 387.330],
    ["M9", 152.955, 390.330],
    ["M9", 152.955, 393.330],
    ["M9", 152.955, 431.330],
    ["M9", 152.955, 434.330],
    ["M9", 152.955, 437.330],
    ["M9", 152.955, 440.330],
    ["M9", 152.955, 443.330],
    ["M9", 152.955, 481.330],
    ["M9", 152.955, 484.330],
    ["M9", 152.955, 487.330],
    ["M9", 152.955, 490.330],
    ["M9", 152.955, 493.330],
    ["M9", 152.955, 531.330],
    ["M9", 152.955, 534.330],
    ["M9", 152.955, 537.330],
    ["M9", 152.955, 540.330],
    ["M9", 152.955, 543.330],
    ["M9", 190.455, 31.330],
    ["M9", 190.455, 34.330],
    ["M9", 190.455, 37.330],
    ["M9", 190.455, 40.330],
    ["M9", 190.455, 43.330],
    ["M9", 190.455, 81.330],
    ["M9", 190.455, 84.330],
    ["M9", 190.455, 87.330],
    ["M9", 190.455, 90.330],
    ["M9", 190.455, 93.330],
    ["M9", 190.455, 131.330],
    ["M9", 190.455, 134.330],
    ["M9", 190.455, 137.330],
    ["M9", 190.455, 140.330],
    ["M9", 190.455, 143.330],
    ["M9", 190.455, 181.330],
    ["M9", 190.455, 184.330],
    ["M9", 190.455, 187.330],
    ["M9", 190.455, 190.330],
    ["M9", 190.455, 193.330],
    ["M9", 190.455, 231.330],
    ["M9", 190.455, 234.330],
    ["M9", 190.455, 237.330],
    ["M9", 190.455, 240.330],
    ["M9", 190.455, 243.330],
    ["M9", 190.455, 281.330],
    ["M9", 190.455, 284.330],
    ["M9", 190.455, 287.330],
    ["M9", 190.455, 290.330],
    ["M9", 190.455, 293.330],
    ["M9", 190.455, 331.330],
    ["M9", 190.455, 334.330],
    ["M9", 190.455, 337.330],
    ["M9", 190.455, 340.330],
    ["M9", 190.455, 343.330],
    ["M9", 190.455, 381.330],
    ["M9", 190.455, 384.330],
    ["M9", 190.455, 387.330],
    ["M9", 190.455, 390.330],
    ["M9", 190.455, 393.330],
    ["M9", 190.455, 431.330],
    ["M9", 190.455, 434.330],
    ["M9", 190.455, 437.330],
    ["M9", 190.455, 440.330],
    ["M9", 190.455, 443.330],
    ["M9", 190.455, 481.330],
    ["M9", 190.455, 484.330],
    ["M9", 190.455, 487.330],
    ["M9", 190.455, 490.330],
    ["M9", 190.455, 493.330],
    ["M9", 190.455, 531.330],
    ["M9", 190.455, 534.330],
    ["M9", 190.455, 537.330],
    ["M9", 190.455, 540.330],
    ["M9", 190.455, 543.330],
    ["M9", 234.205, 31.330],
    ["M9", 234.205, 34.330],
    ["M9", 234.205, 37.330],
    ["M9", 234.205, 40.330],
    ["M9", 234.205, 43.330],
    ["M9", 234.205, 81.330],
    ["M9", 234.205, 84.330],
    ["M9", 234.205, 87.330],
    ["M9", 234.205, 90.330],
    ["M9", 234.205, 93.330],
    ["M9", 234.205, 131.330],
    ["M9", 234.205, 134.330],
    ["M9", 234.205, 137.330],
    ["M9", 234.205, 140.330],
    ["M9", 234.205, 143.330],
    ["M9", 234.205, 181.330],
    ["M9", 234.205, 184.330],
    ["M9", 234.205, 187.330],
    ["M9", 234.205, 190.330],
    ["M9", 234.205, 193.330],
    ["M9", 234.205, 231.330],
    ["M9", 234.205, 234.330],
    ["M9", 234.205, 237.330],
    ["M9", 234.205, 240.330],
    ["M9", 234.205, 243.330],
    ["M9", 234.205, 281.330],
    ["M9", 234.205, 284.330],
    ["M9", 234.205, 287.330],
    ["M9", 234.205, 290.330],
    ["M9", 234.205, 293.330],
    ["M9", 234.205, 331.330],
    ["M9", 234.205, 334.330],
    ["M9", 234.205, 337.330],
    ["M9", 234.205, 340.330],
    ["M9", 234.205, 343.330],
    ["M9", 234.205, 381.330],
    ["M9", 234.205, 384.330],
    ["M9", 234.205, 387.330],
    ["M9", 234.205, 390.330],
    ["M9", 234.205, 393.330],
    ["M9", 234.205, 431.330],
    ["M9", 234.205, 434.330],
    ["M9", 234.205, 437.330],
    ["M9", 234.205, 440.330],
    ["M9", 234.205, 443.330],
    ["M9", 234.205, 481.330],
    ["M9", 234.205, 484.330],
    ["M9", 234.205, 487.330],
    ["M9", 234.205, 490.330],
    ["M9", 234.205, 493.330],
    ["M9", 234.205, 531.330],
    ["M9", 234.205, 534.330],
    ["M9", 234.205, 537.330],
    ["M9", 234.205, 540.330],
    ["M9", 234.205, 543.330],
    ["M9", 271.705, 31.330],
    ["M9", 271.705, 34.330],
    ["M9", 271.705, 37.330],
    ["M9", 271.705, 40.330],
    ["M9", 271.705, 43.330],
    ["M9", 271.705, 81.330],
    ["M9", 271.705, 84.330],
    ["M9", 271.705, 87.330],
    ["M9", 271.705, 90.330],
    ["M9", 271.705, 93.330],
    ["M9", 271.705, 131.330],
    ["M9", 271.705, 134.330],
    ["M9", 271.705, 137.330],
    ["M9", 271.705, 140.330],
    ["M9", 271.705, 143.330],
    ["M9", 271.705, 181.330],
    ["M9", 271.705, 184.330],
    ["M9", 271.705, 187.330],
    ["M9", 271.705, 190.330],
    ["M9", 271.705, 193.330],
    ["M9", 271.705, 231.330],
    ["M9", 271.705, 234.330],
    ["M9", 271.705, 237.330],
    ["M9", 271.705, 240.330],
    ["M9", 271.705, 243.330],
    ["M9", 271.705, 281.330],
    ["M9", 271.705, 284.330],
    ["M9", 271.705, 287.330],
    ["M9", 271.705, 290.330],
    ["M9", 271.705, 293.330],
    ["M9", 271.705, 331.330],
    ["M9", 271.705, 334.330],
    ["M9", 271.705, 337.330],
    ["M9", 271.705, 340.330],
    ["M9", 271.705, 343.330],
    ["M9", 271.705, 381.330],
    ["M9", 271.705, 384.330],
    ["M9", 271.705, 387.330],
    ["M9", 271.705, 390.330],
    ["M9", 271.705, 393.330],
    ["M9", 271.705, 431.330],
    ["M9", 271.705, 434.330],
    ["M9", 271.705, 437.330],
    ["M9", 271.705, 440.330],
    ["M9", 271.705, 443.330],
    ["M9", 271.705, 481.330],
    ["M9", 271.705, 484.330],
    ["M9", 271.705, 487.330],
    ["M9", 271.705, 490.330],
    ["M9", 271.705, 493.330],
    ["M9", 271.705, 531.330],
    ["M9", 271.705, 534.330],
    ["M9", 271.705, 537.330],
    ["M9", 271.705, 540.330],
    ["M9", 271.705, 543.330],
]
