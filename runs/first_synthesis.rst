First synthesis and the choice of SLOTS
=======================================

Each level was synthesized at full size with ``SLOTS`` = 4, at the slow corner with LVT as base and
SLVT allowed (``make synth-LEVEL``, 4 threads). The figures are from ``build/flow/cells.txt`` of
those runs, with the trial RTL of that hour.

=========  =======  ==========  =====  ==========  ==============================
Level      Cells    Area (um2)  SLVT   Registers   Planned cells
=========  =======  ==========  =====  ==========  ==============================
qle_stats  41,699   7,461       4.9%   14,372      68,000
qle_lane   44,809   6,145       26.5%  6,612       50,000
qle_top    10,281   1,541       9.0%   2,698       20,000 (own logic)
=========  =======  ==========  =====  ==========  ==============================

Every level is well under the 110,000 synthesized cells that one sign-off run on this machine fits,
so ``SLOTS`` stays at 4, the planned value, and the throughput and latency goals are not expected to
fail on extended-protocol traffic.

The statistics partition comes out at 61% of its planned count. Its 11,776 flops fixed by the
requirements are there (14,372 registers in all, with the pipeline, forwarding and link), but the
logic around them is smaller than the plan's 0.10 um2 a cell allowed for, and the area (7,461 um2 of
standard cells) is what sets its outline, not the count. The top's own logic is half its estimate
because the crossbar keeps only two-entry landing buffers and the register bridge is small. Neither
level was padded or cut.

The lane's SLVT share (26.5%) came close to the 28% cap, because synthesis chased a clock it could
not meet (the T3 loop then missed by about 350 ps). The synthesis script now prices the leakiest
variant of each cell higher; the next lane synthesis gave 11.5% SLVT at the same estimated slack.

With ``SLOTS`` at 4, the levels stay off their planned sizes, so the planned sizes are corrected to what
synthesis of the frozen RTL gives (``build/flow/cells.txt``, RTL freeze): the lane about 64,000 cells
(planned 50,000), the statistics partition about 41,000 (planned 68,000) and the top's own logic about
10,000 (planned 20,000). The lane grew past its plan when its pipeline was restructured for the clock,
with more logic computed ahead of the late selects. All three stay under the 110,000 cells that one
sign-off run fits.
