# The final revision's RTL is the base with eco/final.patch applied, in a copy that make eco-final writes
design = "build/final/json/qle_stats.json"

[files]
synth = "build/final/qle_stats/synth.v"
def = "build/final/qle_stats/final.def"
gds = "build/final/qle_stats/final.gds"
