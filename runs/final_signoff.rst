Final revision, whole sign-off runs
===================================

The first whole runs of the final revision (`-D rev=final`, eight threads, `--record`, one at a time)
ran at commit eea3201 on the layouts of 827494b: the lane laid out again on its frozen outline, pins
and macros, the statistics partition's layout unchanged, and the base's routed top with 87 hold buffers
from the routed ECO. The bench plays each case's final variant, with fingerprints normalized as the
specification's Revisions section says; its twelve runs took 33.1 s, 31.0 s and 31.5 s in the three
sign-off builds. `runs/qle_lane_final_routed.png` is the final lane.

Lane (17 minutes)::

   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed       (setup +5.4 ps, hold +9.9 ps)
   PASS  frozen       4 of 4 items passed         (ports, pins, pin order, outline against the base)
   PASS  coverage     3 of 3 items passed         (lines 99.78%, branches 99.30%)
   PASS  mutants      2 of 2 items passed         (29 of 30, control 16 of 20)
   PASS  power        3 of 3 items passed         (112.3 mW)
   PASS  ir           2 of 2 items passed         (0.62%)
   SIGNOFF PASS qle_lane-final: 28 passed

Statistics partition (11 minutes). Its configuration has no `[frozen]` section, because its final
layout is the base's byte for byte::

   N/A   frozen       the configuration freezes nothing
   PASS  slack        36 of 36 items passed       (setup +29.3 ps, hold +8.2 ps)
   PASS  mutants      2 of 2 items passed         (28 of 30, control 18 of 20)
   PASS  ir           2 of 2 items passed         (0.50%)
   SIGNOFF PASS qle_stats-final: 27 passed

Top (24 minutes)::

   PASS  frozen       7 of 7 items passed         (87 cells added, 8 resized, none moved or removed)
   PASS  slack        36 of 36 items passed       (setup +5.7 ps, hold +2.9 ps)
   PASS  power        4 of 4 items passed         (611.0 mW)
   PASS  ir           2 of 2 items passed         (1.59%)
   PASS  drc          3 of 3 items passed         (341 of 1,705 windows)
   PASS  mutants      2 of 2 items passed         (26 of 30, control 19 of 20)
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS qle_top-final: 30 passed

The top's hold of +2.9 ps is thin: the ECO's repair leaves the `ing_valid` nets alone, and the
project's flat timing shows those paths missing (setup -6.5 ps, hold -5.0 ps), which the views that
sign-off times the top by do not carry (`runs/final_revision.rst`, `signoff/pending`).
