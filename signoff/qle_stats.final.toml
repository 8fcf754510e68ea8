# The final revision's RTL is the base with eco/final.patch applied, in a copy that make eco-final writes
design = "build/final/json/qle_stats.json"

[files]
synth = "build/final/qle_stats/synth.v"
def = "build/final/qle_stats/final.def"
gds = "build/final/qle_stats/final.gds"

# The statistics partition is the same in both revisions: its final layout is the base's, byte for
# byte, so sign-off has no frozen start to compare it with (it takes an identical DEF for the layout
# itself). make frozen-checks holds its die and macros to the base.
