include = ["signoff/qle_stats.limits.toml", "signoff/qle_stats.$rev.toml"]
name = "qle_stats-$rev"

# Revision: base (exact statement text) or final (literal normalization), chosen with -D rev=final
[vars]
rev = "base"

[[mode]]
name = "func"
sdc = ["constraints/qle_stats.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qle_stats.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The bench runs the whole engine, whose lanes hold this RAM
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Partition port budgets: the link keeps 275 ps inside the partition and gives
# 413 ps to the other side (specification, Port budgets of the partitions)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Bits 2:0 of a completion's fingerprint select its bank in the crossbar, so each bank keeps only
# bits 31:3 and leaves its own three pins unread.
[[allow]]
what = "unread_input"
names = ["bank_req_data[0]", "bank_req_data[1]", "bank_req_data[2]",
         "bank_req_data[37]", "bank_req_data[38]", "bank_req_data[39]",
         "bank_req_data[74]", "bank_req_data[75]", "bank_req_data[76]",
         "bank_req_data[111]", "bank_req_data[112]", "bank_req_data[113]",
         "bank_req_data[148]", "bank_req_data[149]", "bank_req_data[150]",
         "bank_req_data[185]", "bank_req_data[186]", "bank_req_data[187]",
         "bank_req_data[222]", "bank_req_data[223]", "bank_req_data[224]",
         "bank_req_data[259]", "bank_req_data[260]", "bank_req_data[261]"]
reason = "the crossbar routes a completion by fingerprint bits 2:0, so each bank stores bits 31:3 only"
