The scan outputs in the flat view: a margin tried and taken back
================================================================

The project's flat timing of the base layouts of b7ca83f misses setup at SS by 2.2 ps at
``scan_out[7]``. The path runs from ``u_stats_link.reg_req_wdata[28]``, the last flop of chain 7, through
four LVT BUFx3 on a long wire (72 to 85 ps each) to the port. Sign-off of the top passes it, because it
counts the 285 ps output budget from the register nearest the mean clock arrival of the top's own
registers, and the flat view from the mean of every register of all levels, which lies earlier.

The top's flow already times ``rec_valid`` and ``rec_data`` with ``RECORD_OUTPUT_MARGIN`` (45 ps) more
for the same reason. One run gave the scan outputs the same margin (constraints read after the tree and
in the routed ECO, ``flow/qle_top/clock_cells.tcl``) on the flow of 421a465, with the flat view and
sign-off read on the rebuilt layouts:

================================  ===============  ===============
Reading                           before           with the margin
================================  ===============  ===============
flat, base, setup at SS           -2.2 ps          +2.1 ps
flat, final, setup at SS          -0.5 ps          +1.5 ps
flat, base and final, hold at FF  +8.2 ps          +8.2 ps
sign-off, final top, setup        +3.7 ps          -2.44 ps
================================  ===============  ===============

The repair after the top's tree changed enough cells to move the register nearest the mean, from which
every port budget counts, and the final top (``signoff run --only slack``) then missed by 2.44 ps at SS
from ``ing0_valid`` into lane 0, whose view asks for the pin 80.7 ps before its clock. The final top
is frozen and cannot move its branch to lane 0, and a faster ``ing_valid`` arc means a new final lane.
The margin was taken out again, and the base and final top were rebuilt byte for byte as signed off. A
margin that holds the top's reference register in place, or one set on the final lane's ``ing_valid``
arc at the same time, is the next thing to try; both need whole runs of the top in both revisions.
