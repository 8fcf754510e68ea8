# Engine top level, with the four lanes and the statistics partition hardened
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.2              # this level's share of the 3% per rail; each partition holds 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]               # core clock
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]               # AXI4-Lite clock, the core clock divided by two
name = "axi_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]               # scan shift
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]                # ingress from the abutting reassembly block, lanes 0 to 3
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                # slow-query record stream
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                # AXI4-Lite slave, timed against axi_clk
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]                       # one beat per cycle per lane: 16 bytes in 0.709 ns, in bytes per ns (GB/s)
figure = "bench_lane_bytes_per_ns"
min = 22.56

[[goal]]                       # ingress beat to histogram update, without contention
figure = "bench_update_latency_cycles"
max = 18
