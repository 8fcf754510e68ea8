include = ["signoff/qle_lane.limits.toml", "signoff/qle_lane.$rev.toml"]
name = "qle_lane-$rev"

# Revision: base (exact statement text) or final (literal normalization), chosen with -D rev=final
[vars]
rev = "base"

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
# 413 ps to the other side; ing_valid takes the window in which the top delivers it, and the
# completion and record acknowledges 373 ps (specification, Port budgets of the partitions)
[[timing.port]]
name = "ing_valid"
input_ns = [-0.050, 0.360]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmp_req_ack*"
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "slow_req_ack"
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The lane leaves the lane number (bits 107:106) to the top's record merge, and bits 127:108 of a
# record are reserved, so these outputs are held at 0.
[[allow]]
what = "constant_output"
names = ["slow_req_data[106]", "slow_req_data[107]", "slow_req_data[108]", "slow_req_data[109]",
         "slow_req_data[110]", "slow_req_data[111]", "slow_req_data[112]", "slow_req_data[113]",
         "slow_req_data[114]", "slow_req_data[115]", "slow_req_data[116]", "slow_req_data[117]",
         "slow_req_data[118]", "slow_req_data[119]", "slow_req_data[120]", "slow_req_data[121]",
         "slow_req_data[122]", "slow_req_data[123]", "slow_req_data[124]", "slow_req_data[125]",
         "slow_req_data[126]", "slow_req_data[127]"]
reason = "record bits 127:106 are the lane number, filled in by the top, and reserved bits, both sent as 0"

# Lane registers hold at most a 30-bit timestamp, so the top two bits of a register write are unread.
[[allow]]
what = "unread_input"
names = ["reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "the widest lane register is the 30-bit slow-query threshold"
