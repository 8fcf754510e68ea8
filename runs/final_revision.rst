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

What is open
------------

The remaining flat miss runs from `ing3_valid` through a hold buffer that the base's top already has
(28.7 ps) into lane 3's slot gate, whose enable logic is deeper in the final lane. Between the top's
port budget (285 ps), that buffer and the input buffer, the signal reaches lane 3 about 18 ps later
than the lane's own 320 ps input budget allows, which the base lane absorbed and the final lane does
not. The clock-tree miss (36.1 ps against 35.5 ps) comes from the final lane's own tree. Neither was
worked on further: the bench for the final revision comes first.
