The lane outline and the final revision's 66%
=============================================

The requirements fix the lane outline at RTL freeze for 66% utilization with the final revision. The
outline of RTL freeze (204.12 x 131.76 um, 16,409 um2 free) took the final revision's growth at about
8%; the routed layouts of a757a1b measured 3.8% (10,179.5 to 10,561.6 um2 of standard cells), and the
final lane stood at 64.4%. These runs tried three corrections of the outline, each laid out through
detailed routing, and found two faults of the flow on the way. All figures are the flow's own routed
timing (one corner a session, ``flow/routed_timing.tcl``) unless a sign-off run is named.

Faults found first
------------------

- Threshold recovery took the clock tree. ``flow/vt_recovery.tcl`` picked SLVT cells by the slack at
  their outputs, and a clock buffer has none there, so the tree's SLVT buffers went to LVT first and the
  registers below them were clocked later. On the narrowed final lane the repair ended at +0.7 ps and the
  first batch of the recovery read -18.1 ps; once the recovery skipped cells that drive clock nets, and
  judged on a fresh extraction, the same lane kept +1.0 ps through it (7679dbb). The loss of the final
  lane of a757a1b from +9.3 ps after the repair to +4.6 ps, listed open before, had this cause too.
- The completion and record acknowledges took the 413 ps link budget, and the narrowed final lane missed
  sign-off by 0.2 ps from ``slow_req_ack`` into its record buffer, whose every entry the acknowledge
  reaches. In the flat view of the a757a1b layouts the top delivered those inputs 66 ps or more ahead
  of the budget, so the lane now takes 373 ps on them (8949052).

The three corrections
---------------------

=====================================  ==============  =========================  =========================
Outline                                Final lane      Final lane timing          Base lane
=====================================  ==============  =========================  =========================
204.12 x 131.76 um (RTL freeze)        64.4%           sign-off +6.1 / +4.6 ps    62.0%
                                                       (a757a1b)
200.664 x 131.76 um, core 3.456 um     66.3%           setup -5.2 ps; before the  63.7%, setup +8.9 ps,
narrower (440 um2)                                     acknowledge budget,        hold +5.2 ps; sign-off
                                                       sign-off -0.2 ps           +13.5 / +5.4 ps
the same with 20 ps of useful skew     66.5%           setup +4.4 ps, hold -7.8   not laid out
in the tree                                            ps at FF
204.12 x 129.60 um, core 2.16 um       66.4 to 66.9%   sign-off -1.5 ps setup at  64.1%, setup +8.5 ps,
lower (432 um2)                                        ing_ready (first layout);  hold +0.4 to +0.7 ps
                                                       later layouts: hold -3.9
                                                       ps at FF into the ingress
                                                       counter and ing_ready
=====================================  ==============  =========================  =========================

The narrower core drew the final lane's tree with the framer's launching registers late and the ingress
bundle registers early: 28 levels of SLVT logic from ``framed`` to ``bundle`` missed by 5.2 ps with
40 ps of skew against them. Useful skew in the tree mended setup and broke hold.

The lower core kept the west to east distances and came closest. Its misses are all on the paths from
``ing_valid``, whose window (-50 to 360 ps) must hold both the adder path into ``ing_ready`` and the
direct one: the ingress registers sit at the far end of the tree from the clock pin and read about 30
ps late at FF and early at SS against the mean that the port budgets count from. Two more things were
tried there. A trade of ``ing_valid``'s hold buffers to SLVT where setup stays under the routed margin
(``flow/port_window.tcl``) took ``ing_ready`` from +6.4 to +14.3 ps of setup in the repair's session.
But the routed repair times both corners in one session, where the fast corner's clock arrivals read
some 10 ps later than in a session of that corner alone, so the ports' hold at FF read +1.3 to +3.1 ps
in the repair and -3.9 ps in the routed timing. Reading the constraints again on the routed tree, with
each port delay against the register nearest its own corner's mean, did not close that gap, and adding
hold by changing the shortest path's SLVT cells to LVT (checked at SS in a session of its own) reached
-0.3 ps, short of a pass.

Decision
--------

The outline stays at 204.12 x 131.76 um (83ead4b). The flow's fixes above stay; the trade of
``ing_valid``'s hold buffers keeps the routed hold margin of 8 ps (f328020). On the layouts of b7ca83f
the base lane routes at 62.6% and the final lane at 63.8%, which also falls under the utilization
check's band of 64 to 68%. The final lane's 66% stays open, listed in ``signoff/pending``, with what
limits it: the ingress window paths of a smaller lane, and a routed repair that reads the fast corner's
port hold too well in a two-corner session. A hold repair on the routed database in a session of the
fast corner alone, with incremental routing, is the next step for it.
