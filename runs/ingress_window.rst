The lanes' ingress window
=========================

The final revision met sign-off at every level but missed the project's flat timing check on
``ing_valid``: -6.5 ps of setup at SS into lane 3's ingress slot clock gates and -5.0 ps of hold at FF
into the ingress counters of lanes 2 and 3 (layouts of 827494b, ``runs/final_revision.rst``). These
runs find the cause, change the lane's constraints for it and lay out both revisions again.

Measuring the window
--------------------

The lane's ingress budgets (0 to 320 ps) count from the lane's own mean clock arrival. The top delivers
its ingress ports against the mean of all registers, through a port buffer and, on some pins, a hold
buffer of its own, and two things that the lane alone does not see separate the two references: the
lanes higher in the stack are clocked later (at FF, lane 3's registers 12.5 ps after the mean of all
registers and lane 0's 18.2 ps before it), and the 5% derates act on the top's part of the lane's
clock path (139.7 to 170.7 ps at the lanes' clock pins at FF).

``make ingress-window`` (``scripts/ingress_window.tcl`` and ``.py``) times every endpoint that the ingress
ports reach, once in the flat view of the top and once in the lane alone under its own constraints,
one session a side and corner, and prints for each port group and lane the largest difference in
slack. Moving the lane's input delay by that difference makes the lane alone as strict as the flat
view. On the layouts of 3d3eaea (the base's signed-off layouts, and the final revision's of 827494b):

=============  =======================  =======================  =========================
Port group     later at SS, base        later at SS, final       earlier at FF, base/final
=============  =======================  =======================  =========================
``ing_valid``  13.0 to 36.8 ps          13.5 to 37.1 ps          2.5 to 19.8 / 11.1 to 31.1 ps
``ing_data``   31.0 to 85.9 ps          25.7 to 83.3 ps          up to 22.5 / 28.4 ps
other pins     up to 70.8 ps            up to 68.9 ps            up to 21.8 / 24.9 ps
=============  =======================  =======================  =========================

The largest figures come from lane 3, which also had the top's hold buffer on ``ing3_valid`` (28.7 ps
at SS), and from lane 0, whose registers are clocked earliest. In the final revision, lane 2's
``count[0]`` had +25.8 ps of hold alone and -5.0 ps flat, and lane 3's slot gate +28.9 ps of setup
alone and -6.5 ps flat.

What changed
------------

A first run widened every ingress input to -50 to 410 ps. The lane then put hold buffers on all 144
ingress inputs, and its skid registers, which had 160 ps of setup alone, came out with 0.4 ps in the
flow's extraction (base) and 1.0 ps (final). That run was not kept.

For every ingress pin but ``ing_valid``, the lane's timing views carry the checks to the top, whose
timing and repair see the real window; flat timing passed on those pins with 7.3 ps of hold and 76 ps
of setup at least. ``ing_valid`` also enables the slot clock gates, a check that the views do not
carry, so the lane now takes that pin's window itself: -50 to 360 ps, the measured 31.1 and 37.1 ps
with 13 ps for the top's hold buffer that the pin no longer needs and a few ps to spare (commit
169a647). The other ingress inputs keep 0 to 320 ps.

The final lane's CRC and completion paths then came out short once extracted afresh (-1.5 ps in the
flow's extraction with no routed setup margin, and -0.8 ps in flat timing with a margin of 4 ps, where
the path had +3.6 ps alone), so the lanes' routed repair now aims 8 ps past zero, as its hold repair
does (``flow/qle_lane/route.mk``).

Result
------

Both revisions were laid out again from synthesis of the lane (the top of the base from its synthesis
on the new lane views, the final top by the routed ECO of that top), and ``make ingress-window`` run
on the new layouts. A negative difference is margin: the lane alone is stricter than the flat view.

==========================================  ===========================  ===========================
``ing_valid``, new layouts                  base (a757a1b)               final (a757a1b)
==========================================  ===========================  ===========================
setup difference at SS, lanes 0 to 3        -20.7 to -28.9 ps            +0.2 to -24.3 ps
hold difference at FF, lanes 0 to 3         -23.9 to -49.0 ps            -40.2 to -75.9 ps
flat setup / hold of the level (ps)         +14.2 / +7.7                 +2.4 / +8.2
==========================================  ===========================  ===========================

On the final layouts lane 0's ingress counter reads +10.0 ps of setup alone and +9.8 ps flat, so the
360 ps bound is met there with nothing to spare; the flat check still has its 9.8 ps. The top no longer
has a hold buffer on any ``ing_valid`` net. The other ingress pins, whose checks the views carry, read
up to 125 ps later at SS and 3 ps earlier at FF than the lanes' 0 to 320 ps in the final layouts, and
flat timing passes on them.

The new base top first missed flat setup at ``rec_data[106]`` (-7.1 ps) with +34.5 ps in its own
timing: the project's flat timing counts the record stream's output budget from the mean clock
arrival at every register, which at SS came 41.6 ps earlier than the reference that sign-off, seeing
the partitions by their views, takes at the top. The top's flow now times ``rec_valid`` and
``rec_data`` with 45 ps more (``RECORD_OUTPUT_MARGIN``, commit a757a1b). The project's own checks pass
on both revisions' new layouts (``make own-signoff``, ``make final-own-signoff``), and the frozen macro
check passes at every level.

Whole sign-off runs
-------------------

Every level of both revisions was signed off again on the layouts of a757a1b, one run at a time with
eight threads and ``--record`` (figures in ``runs/signoff.csv``). Excerpts, in the order of the runs:

- ``qle_lane`` (base): slack 36 of 36 (setup +20.2 ps at SS, hold +7.1 ps at FF), ir, power (110.7
  mW), mutants 29 of 30 and 16 of 20, coverage 99.75% and 99.39%; ``SIGNOFF PASS qle_lane-base: 27
  passed``, 19 minutes.
- ``qle_top`` (base), first run: every check passed but ``levels`` (``qle_stats: no run of its own has
  judged this GDS``): the statistics partition's GDS, from an unchanged DEF, had been written again
  with new time stamps when its route stage reran on the changed repair hook.
- ``qle_stats`` (base): setup +29.3 ps, hold +8.2 ps, IR 0.50%, 160.3 mW, mutants 28 of 30 and 18 of
  20; ``SIGNOFF PASS qle_stats-base: 27 passed``, 16 minutes.
- ``qle_top`` (base): setup +18.4 ps, hold +13.4 ps, IR 1.57% (VDD) and 1.48% (VSS), 604.9 mW, DRC on
  341 of 1,705 windows, mutants 26 of 30 and 19 of 20, levels 2 of 2; ``SIGNOFF PASS qle_top-base: 29
  passed``, 31 minutes.
- ``qle_lane-final``: frozen 4 of 4 (ports, pins, pin order, outline), setup +6.1 ps, hold +4.6 ps,
  IR 0.65%, 111.3 mW, mutants 29 of 30 and 16 of 20; ``SIGNOFF PASS qle_lane-final: 28 passed``, 21
  minutes.
- ``qle_stats-final``: the figures of the base run; ``SIGNOFF PASS qle_stats-final: 27 passed``, 18
  minutes.
- ``qle_top-final``: setup +6.1 ps, hold +14.6 ps, IR 1.57% (VDD) and 1.49% (VSS), 607.1 mW, DRC on
  341 of 1,705 windows, mutants 26 of 30 and 19 of 20, levels 2 of 2, and ``FAIL frozen 5 of 7``:
  ``placement: 5 changes`` (``clock_delay_8 (removed)`` and four cells shifted by up to 0.16 um) and
  ``clock_tree: 2 changes`` (``clk_tap_u_lane0`` now on ``clock_delay_7``); ``SIGNOFF FAIL
  qle_top-final (not signed off): 29 passed; failed: frozen``, 37 minutes.

The final top's routed ECO measured lane 0's outputs 34.4 ps short of setup at SS with the final
lanes' views: ``u_lane0/reg_rsp_data[8]`` reaches its pin 403.2 ps after the lane's clock pin with a
177.7 ps slew, and the base top's four BUFx2 repeaters on that wire take 70 to 85 ps each on the way to
the AXI bridge's ``core_rdata`` register. With the base lane's views the same measure read +18.3 ps.
The ECO then moved lane 0's clock branch one chain buffer earlier, which the frozen top forbids. That
stands in ``signoff/pending``; the ECO should keep a frozen top's branches and upsize those repeaters.

The routed ECO now keeps a frozen top's clock branches and locks every placed cell while its repair
runs (commit e5ee961). The repair alone then met lane 0's outputs (+1.3 ps in the flow's extraction,
from -33.9 ps), sign-off's frozen check passed 7 of 7, and flat timing of the final revision read
+1.3 ps of setup at SS and +8.2 ps of hold at FF. The base top's DEF did not change.

- ``qle_top-final`` (e5ee961): setup +4.9 ps, hold +14.8 ps, IR 1.57% (VDD) and 1.49%
  (VSS), 607.1 mW, mutants 26 of 30 and 19 of 20, levels, frozen 7 of 7 (1,226 cells added, 0
  resized, 0 moved, 0 removed); ``SIGNOFF PASS qle_top-final``, 35 minutes.

Measured again on the layouts of b7ca83f
----------------------------------------

``make ingress-window`` and ``make final-ingress-window`` on the layouts of b7ca83f, whose lanes take
373 ps on the acknowledges and the base lane's insertion delay in the final revision: the widest
differences for ``ing_valid`` are -14.1 ps at SS and -40.3 ps at FF in the base, and -5.5 ps and -33.1
ps in the final revision, so the top delivers ``ing_valid`` inside the lane's window (-50 to 360 ps)
on every lane, with 5.5 ps to spare at SS in the final revision. The other port groups carry their
checks to the top through the lanes' views; there the final revision's flat timing misses by 0.5 ps
at lane 3's ingress slot register from ``ing3_data[121]`` (listed in ``signoff/pending``).


Measured again on the final layouts of 162f33d
----------------------------------------------

``make final-ingress-window`` after the closure ECO changed the final lane (``runs/closure_eco.rst``):
the widest differences for ``ing_valid`` are -5.5 ps at SS and -37.3 ps at FF (against -5.5 and -33.1
ps on the final layouts of b7ca83f), so the top still delivers ``ing_valid`` inside the lane's window
on every lane, with 5.5 ps to spare at SS. The base's layouts did not change.
