The final lane's insertion delay under the frozen top
=====================================================

The final revision keeps the base's routed top (frozen: ports, logic, placement, clock tree, pins),
whose clock branch to each lane was balanced to the base lane's insertion delay. On the layouts of
a757a1b the two lanes' trees came out 4.6 ps apart at SS (200.9 and 205.5 ps). Once the lane's flow
changed (the threshold recovery that leaves the clock tree alone, 7679dbb, and the acknowledge budget,
8949052), the base lane's tree came out at 218.5 ps and the final lane's at 171.9 ps at SS (136.0 and
112.9 ps at FF). The final top's routed ECO then found every lane's inputs missing setup at their pins
(-27.0 to -45.2 ps) and, on a frozen top, could not move the branches; the final top read -45.2 ps.

Two ways of matching the base were laid out:

- Buffers before the root at the tree stage (``cts_finish.tcl``): two BUFx2 took the final lane from
  211.9 to 252.7 ps at SS against the base's 261.0 ps in that stage's estimate, but the later repair
  and routing drew the lane again, and its framer-to-bundle paths (28 levels of SLVT logic, 44 ps of
  skew against them) ended at -7.3 ps of setup. Not kept.
- Buffers before the root on the routed lane (``flow/insertion_eco.tcl``, a stage after detailed
  routing for a later revision): the lane is measured as its views measure it (one corner, extracted,
  constraints without port drivers), buffers go between the clock port and the root buffer, only they
  are placed and only the nets they cut are routed again. A buffer at the root moves every register
  alike, so no path inside the lane changes. Two buffers took the final lane from 171.9 to 216.7 ps at
  SS (base 218.5 ps) and to 137.7 ps at FF (base 136.0 ps); the router found no violation, and the
  lane's own routed timing went from +2.4 to +1.9 ps of setup and from +8.1 to +5.0 ps of hold, as
  the port budgets, counted from the mean arrival, moved with the registers' spread.

The stage runs for every partition of a later revision. The statistics partition, whose final layout
is the base's, needs no buffer and is left as it is.

What the final lane still misses
--------------------------------

The whole sign-off run of the final lane on these layouts (``qle_lane-final``, b7ca83f) passed 26
checks and failed two: setup at SS by 2.8 ps from ``slow_req_ack`` into the record buffer (10 of
18,770 endpoints) and the port-register skew by 1.3 ps (``u_back.u_records.dropped[0]`` 36.7 ps from the
mean, 35.45 allowed). The flow's own routed timing had read +1.9 ps of setup: the repair times both
corners in one session and counts the ports from a different register nearest the mean than sign-off
does one corner a session. The record buffer's entries hang on gated clock branches about 39 ps before
the reference register, while their outputs had 47 ps or more of setup and their hold 14 ps or more.

One more routed ECO was laid out and not kept: a BUFx2 before each clock gate of the record and slot
buffers (20 gates) delays those entries by about 20 ps at SS. It would mend the acknowledge paths, but
the routed timing then read -8.8 ps at ``ing_ready`` and -8.7 ps at the slot occupancy registers, which
those entries feed, and the ECO was taken out again. A setup repair of the routed lane in a session of
the slow corner alone, with the repair's own rerouting, made no round: the worst path it could see was
the framer-to-bundle path at +1.9 ps, which it could not shorten.

Both misses were mended on the layouts of 162f33d by the closure ECO after routing, timed in the open
timer one corner a session as sign-off times (``runs/closure_eco.rst``): the final lane's whole run
then passed (setup +1.0 ps, port-register skew 28.8 ps).
