Final revision: first layouts
=============================

The final revision adds literal normalization ahead of the CRC in each lane. Until now it had only a
synthesis trial, so the lane's 66% outline rested on an estimate. These runs lay it out at every level
with the base's scripts, on the outlines, pins and macro places frozen at RTL freeze, and judge the
layouts with sign-off's placement, routing and slack checks (`-D rev=final --only ...`) and the
project's own checks. The bench does not pass on the final revision yet, so there is no whole run.

Lane and statistics partition
-----------------------------

The lane went through the whole flow again (commit a38617f):

==========================  =============  =============
Figure                      base           final
==========================  =============  =============
synthesized cells           64,296         67,231
standard-cell area (um2)    10,284         10,629
utilization                 62.7%          64.8%
SLVT share                  26.9%          26.9%
sign-off setup (ps)         +11.5          +1.3
sign-off hold (ps)          +11.8          +9.6
router violations           0              0
==========================  =============  =============

Area and utilization are as the utilization check counts them (cells over the core less macros and
halos). The lane routes clean and meets timing with little setup to spare, and its clock tree spreads
37.6 ps at FF against the base's 29.8 ps. Sign-off's frozen check passes on ports, pins, pin order and
outline against the base's routed DEF. The statistics partition's RTL does not change, and its final
DEF is byte-identical to the base's.

Top
---

Laid out again from synthesis around the final lanes' views, the top reached -0.3 ps of setup in the
flow and +2.7 ps in sign-off, but its routed ECO moved the clock branches of lanes 2 and 3 a chain
buffer later for setup into them. That put lane 3's latest flops 44.0 ps from the clock's mean at FF,
well over the 35.5 ps bound. A frozen top is also what the specification asks for, so the final build
now takes the base's routed top and netlist as they are and runs only the routed ECO with the final
views (commit 2d51958). With those views the base's top meets setup but misses hold by 3.1 ps into
lane 2's `ing_data[84]`, because the final lane needs that input later. The ECO now also runs its
routed repair when a partition pin misses and no branch moves.

Flat timing then found a path that the top's timing cannot see. The repair had put a hold buffer on
`ing2_valid` (10.9 ps of hold there, under the 14 ps margin), and inside lane 2 that input also
enables the ingress slot clock gates, a check that the lanes' timing views do not carry: -6.6 ps at
lane 2's gate and -2.8 ps at lane 3's. The ECO's repair now leaves the `ing_valid` nets alone
(commit 1e74307).

========================================  ==================  ==================  ==================
Figure                                    laid out again      ECO (2d51958)       ECO (1e74307)
                                          (a38617f)
========================================  ==================  ==================  ==================
sign-off setup / hold (ps)                +2.7 / +9.5         +8.1 / +8.5         +8.1 / +8.5
cells added / resized / moved, removed    all new             211 / 9 / 0         210 / 9 / 0
flat setup, functional, SS (ps)           not run             -6.6 (2 endpoints)  -2.8 (1 endpoint)
flat hold, functional, FF (ps)            +8.2                +8.2                +7.7
latest `clk` flop from the mean, FF (ps)  44.0                36.1                36.1
========================================  ==================  ==================  ==================

The frozen check of the ECO'd top passes on ports, logic, placement, clock tree, pins, pin order and
outline. The frozen macro check (`make frozen-checks`) passes at every level and fails on a turned
SRAM (`make fault-frozen`).

Double-quoted identifiers
-------------------------

The bench on the final revision, with fingerprints written from the specification, then failed its
framing run (11 mismatches): the normalizer replaced digits inside double-quoted identifiers, which
the specification hashes as written, so `4o5og"20` hashed as `?o5og"?`. The scan got an identifier
position (commit 47b3c38), and with four positions its step maps grew enough to put the C3 path 122 ps
over the clock in synthesis and -81.7 ps at placement. Since a quote that closes a string and the
first of a doubled quote lead on alike, the scan now keeps three positions and tells the two apart by
the byte before (commit 827494b); synthesis misses by 50 ps, near the base's 41. The top's ECO now
always runs its repair when the top takes new partition views.

==========================================  ===================  ===================
Figure                                      final (1e74307)      final (827494b)
==========================================  ===================  ===================
lane utilization                            64.8%                65.1%
lane sign-off setup / hold (ps)             +1.3 / +9.6          +5.4 / +9.9
top sign-off setup / hold (ps)              +8.1 / +8.5          +5.7 / +2.9
top cells added / resized / moved           210 / 9 / 0          87 / 8 / 0
flat setup, functional, SS (ps)             -2.8 (1 endpoint)    -6.5 (2 endpoints)
flat hold, functional, FF (ps)              +7.7                 -5.0 (4 endpoints)
latest `clk` flop from the mean, FF (ps)    36.1                 29.8
bench on the final revision                 framing run fails    12 of 12 pass
==========================================  ===================  ===================

What is open
------------

Every flat miss runs from `ing_valid`: setup into lane 3's ingress slot clock gates and hold into the
ingress counters of lanes 2 and 3. Between the top's port budget (285 ps), the hold buffers on the
top's side and the input buffers, the signal reaches the lanes outside the window that the lanes' own
`ing_*` budgets (0 to 320 ps from the clock's mean) assume: later at SS and earlier at FF. The base
lanes absorb that; the final lanes, whose synthesized ingress enables are deeper, do not. The lanes'
timing views carry the hold side only, so the top's repair cannot balance the two. Deriving the lanes'
ingress budgets from the top's, or holding the lane's ingress enable logic shallow, would close it;
neither was done in these runs.
