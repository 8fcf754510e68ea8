# The base revision: the committed RTL and the layout that make builds from it
design = "designs/qle_stats.json"

[files]
synth = "build/qle_stats/synth.v"
def = "build/qle_stats/final.def"
gds = "build/qle_stats/final.gds"
