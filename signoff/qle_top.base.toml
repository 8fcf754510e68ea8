# The base revision: the committed RTL and the layout that make builds from it
design = "designs/qle_top.json"

[files]
synth = "build/qle_top/synth.v"
def = "build/qle_top/final.def"
gds = "build/qle_top/final.gds"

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
