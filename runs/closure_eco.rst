Closure ECO after routing, timed as sign-off times
==================================================

The final lane of b7ca83f missed its whole sign-off run by two items: setup -2.84 ps at SS from
``slow_req_ack`` into the record buffer (10 endpoints) and the port-register skew, 36.7 ps at
``u_back.u_records.dropped[0]`` against 35.45 ps allowed. The place-and-route tool's routed timing had
read +1.9 ps of setup there, and a repair of its own in a session of the slow corner alone saw nothing
under the margin (``runs/final_insertion.rst``).

What the misses were
--------------------

The routed DEF was timed again in OpenROAD, one corner a session, with the kit's via resistances and
rules, OpenROAD's extraction written to SPEF and read back, and the level's sign-off constraints. The
worst path and its slack came out as sign-off printed them, to the hundredth of a ps (-2.84 ps, the
same cells and the same reference register), which the layout tool's timer does not do here.

- Setup: the input port paths count from the reference register's late clock arrival (262.0 ps) and
  reach registers whose early arrival is some 30 ps sooner, without credit for a common clock path. On
  the worst path an INVx2 drove 13 loads at 100 ps of slew, and three LVT cells behind it took 109 ps.
- Clock spread: one branch of the lane's tree, a BUFx3 under the root's leaf 5 with 66 ps of output
  slew, fed four leaves (153 registers) that arrived 35 to 42 ps after the mean of all registers at SS
  (late arrivals, with the 5% derate). ``dropped[0]`` was one of them, the only one on a port path. The
  project's own clock-tree check saw the same branch at 41.7 ps in the flat view.

The stage
---------

``flow/closure_eco.tcl`` runs in OpenROAD on the routed DEF of each partition, once at SS and once at
FF, after the routed repair and, in a later revision, the insertion delay ECO:

- SS, clock spread: while the latest register lies more than 5% of the period (less 2 ps) after the
  mean, the buffer on its clock path with the longest stage delay, under which every register is late,
  is timed at each larger size of the tree's buffers and in SLVT; the size that brings the subtree
  inside the bound and leaves the most setup into it (at least 8 ps, or what it had) is taken.
- SS, setup: on each endpoint under 8 ps, the LVT cells of its worst path go to their SLVT twins, the
  slowest stage first, until the endpoint has 8 ps (at most 400 cells in one ECO).
- FF: the changes are made in the session, and each that leaves hold under 6 ps at any pin its cells
  drive (for a resized clock buffer, at the outputs of the registers below it) is taken back.

``flow/closure_apply.tcl`` then makes the changes in the routed database in the layout tool: swaps in
place (same footprint and pins), and a resized buffer placed alone with every other cell locked, its
nets routed again on the global routes of the rest; the stage stops if the router leaves a violation.

Results
-------

Final lane, layouts of 162f33d:

- SS: ``clkbuf_3_6_0_clk`` BUFx3 to BUFx8 (latest register +42.0 to +32.7 ps from the mean; BUFx6f
  and larger would have left the subtree under 8 ps of setup); 75 endpoints under 8 ps, worst -2.72
  ps, took 78 swaps to SLVT, after which the worst was +4.26 ps;
- FF: worst hold 7.31 ps before, 4.85 ps with all 79 changes; one swap (``_086281_``) was taken back,
  which gave 7.31 ps again;
- the router routed the resized buffer's two nets with no violation; the whole stage took 6 minutes;
- sign-off of the final lane (whole run, ``-j 6``, 30 minutes): ``SIGNOFF PASS qle_lane-final``, 28
  checks; setup +1.04 ps at SS (``ing_valid`` to ``ing_ready``, the endpoint whose swap was taken back at
  FF), hold +7.37 ps at FF, port-register skew 28.8 ps at ``dropped[0]`` (35.45 allowed), power 111.1 mW;
- the project's own checks on the final layouts (``make final-own-signoff``): the clock-tree bound now
  passes (every flop within 32.8 ps of the mean at SS and 33.9 ps at FF, 35.5 allowed); flat timing at
  SS still misses by 0.5 ps at two endpoints outside the lane's own reach (lane 3's ingress slot
  register from ``ing3_data[121]``, which the lane alone times at +73.6 ps, and ``scan_out[7]``).

On the base lane and the statistics partition the stage found nothing to change (base lane: latest
register +27.7 ps, worst setup +13.05 ps; statistics: +9.2 ps and +29.29 ps), left the database
untouched, and both came out with DEF and GDS byte-identical to those signed off at b7ca83f.
