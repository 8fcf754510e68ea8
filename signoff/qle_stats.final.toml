# The final revision's RTL is the base with eco/final.patch applied, in a copy that make eco-final writes
design = "build/final/json/qle_stats.json"

[files]
synth = "build/final/qle_stats/synth.v"
def = "build/final/qle_stats/final.def"
gds = "build/final/qle_stats/final.gds"

# The statistics partition is the same in both revisions
[frozen]
start = "build/qle_stats/final.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
reason = "the final revision changes only the lanes (specification, Revisions)"
