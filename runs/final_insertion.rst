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
