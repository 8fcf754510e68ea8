# The final revision's RTL is the base with eco/final.patch applied, in a copy that make eco-final writes
design = "build/final/json/qle_top.json"

[files]
synth = "build/final/qle_top/synth.v"
def = "build/final/qle_top/final.def"
gds = "build/final/qle_top/final.gds"

# The final revision's top is the base's routed top, to which the routed ECO adds hold buffers and
# resizes cells for the final lanes' views
[frozen]
start = "build/qle_top/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the outlines, pin placement and top floorplan are frozen with the base revision, and the final revision changes only the lanes (specification, Revisions)"

[[macro]]
name = "qle_lane"
lef = "build/final/qle_lane/abstract/qle_lane.lef"
gds = "build/final/qle_lane/final.gds"
lib = { slow = "build/final/qle_lane/abstract/qle_lane_slow.lib", typical = "build/final/qle_lane/abstract/qle_lane_typical.lib", fast = "build/final/qle_lane/abstract/qle_lane_fast.lib" }
report = "build/signoff/qle_lane-final/report.json"

[[macro]]
name = "qle_stats"
lef = "build/final/qle_stats/abstract/qle_stats.lef"
gds = "build/final/qle_stats/final.gds"
lib = { slow = "build/final/qle_stats/abstract/qle_stats_slow.lib", typical = "build/final/qle_stats/abstract/qle_stats_typical.lib", fast = "build/final/qle_stats/abstract/qle_stats_fast.lib" }
report = "build/signoff/qle_stats-final/report.json"
