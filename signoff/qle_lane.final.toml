# The final revision's RTL is the base with eco/final.patch applied, in a copy that make eco-final writes
design = "build/final/json/qle_lane.json"

[files]
synth = "build/final/qle_lane/synth.v"
def = "build/final/qle_lane/final.def"
gds = "build/final/qle_lane/final.gds"

# The final revision keeps the base's outline and pins; cells inside the lane may change
[frozen]
start = "build/qle_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the outlines and pin placement are frozen with the base revision (specification, Revisions)"
