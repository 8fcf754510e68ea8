Top floorplan and placement
===========================

The die is built up from the partitions' outlines (lane 204.12 x 108.00 um, statistics 54.27 x
419.04 um) with a 5.40 um port strip on the west, 5.04 um plain channels, a 25.92 um top column and
core margins, which gives 303.12 x 451.44 um. Hard placement blockages fill the channels, so they
carry wires only. The crossbar, the record merge and the AXI side are held in regions found by
register name and fan-out.

Two placement trials decided the layout of the column:

* With the crossbar spread over 40% of the column rows (116 um tall), its arbiter to grant to pop
  loop missed by 196 ps. At 60% (77 um, centred on the mean height of the lane and bank pins) it meets.
* With the record merge in the north strip, as planned, a trial global route failed: 1,448 nets had
  to enter the strip through a 24 um gap where the router counts 1,257 tracks. The merge now sits in
  the column and only its 130 output wires cross into the strip.

At placement (lane views of 07:49, statistics of 07:51, partitions as hardened blocks, ideal clocks):

=====================  ===========
Figure                 Value
=====================  ===========
top cells (no taps)    13,813
SLVT                   24.7%
setup WNS, slow        +16.8 ps
hold, fast             +0.99 ps
placement overflow     0.097
trial global route     13.2% used, 4 edges over, worst 112% (crossbar)
static IR, estimate    VDD 1.50%, VSS 1.57% (share 2.2%)
=====================  ===========

The worst setup path is the statistics partition's last scan chain to ``scan_out[7]`` on the south
edge. The IR figures rest on assumed partition power (78 mW a lane, 100 mW for statistics) and on
typical-only SRAM models, so they are estimates. No clock tree or detailed route of the top was run.
