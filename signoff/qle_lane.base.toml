# The base revision: the committed RTL and the layout that make builds from it
design = "designs/qle_lane.json"

[files]
synth = "build/qle_lane/synth.v"
def = "build/qle_lane/final.def"
gds = "build/qle_lane/final.gds"
