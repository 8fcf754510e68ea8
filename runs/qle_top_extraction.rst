Top: the router's extraction against sign-off's
================================================

Since the first whole top run, sign-off has read the far end of the `clk` trunk later at FF than the
flow does, and the short paths from the AXI block into the lane-3 register link took that in full. The
flow has covered it with `CROSSING_HOLD_MARGIN` (12 ps). This comparison looked for the cause on the
routed top of 89eee19, whose whole sign-off run passed.

We timed the routed database at FF in one session per variant, with the partitions' fast views and the
functional constraints, and read the arrival at each partition's `clk` pin:

======================================================================  ==========================
Parasitics                                                              `u_lane3/clk` at FF (ps)
======================================================================  ==========================
the router's extraction handed straight to timing, as in the flow        184.3
the router's extraction written as SPEF and read back                    184.3
the same, with sign-off's via resistances set on the cut layers          184.3
sign-off's own SPEF (`parasitics/FF.spef` of the whole run) read in      191.3
======================================================================  ==========================

So the timing session and the SPEF round trip are not the cause, and neither are the via resistances,
which both sides already take from the platform's values (17.2 ohm on V1 to V3 down to 6.3 ohm on
V8 and V9). The router's extraction options for coupling reach (10 and 20 tracks), context depth (5 and
9 layers) and block obstructions taken as grounded metal gave the same capacitance on every net we
compared.

Net by net, the two SPEF files differ in capacitance, not in resistance (within 1.5%):

=====================  ===================  ====================
Net                    router (fF)          sign-off (fF)
=====================  ===================  ====================
`clk_trunk_1_out`      12.93                14.39
`clk_trunk_3_out`      18.11                18.58
`clk_trunk_4_out`      14.32                15.33
`clknet_2_0_0_clk`     20.90                21.99
`net1976` (signal)     17.61                21.36
all 19,005 nets        81,700               77,800
=====================  ===================  ====================

The trunk segments are 100 um runs on M7 in the top's own column, clear of the partitions, with M8
supply straps above them. Sign-off's extraction gives such long upper-layer wires 3 to 21% more
capacitance, and short wires less, so the sum over the die is 5% lower. The difference lies in the two
extraction engines themselves, with the same rules file. The partitions, whose wires end at M6, agree
within 1 ps.

What follows: `CROSSING_HOLD_MARGIN` stays, since it is the measured difference plus 5 ps. Every
figure the README gives for the top comes from sign-off's own extraction. The project's flat timing
check reads the router's extraction, so its hold figure at the top's crossings is optimistic by up to
7 ps, and the whole top run is the one that counts there.
