ing_valid under the frozen top, and the insertion delay as the top drives it
============================================================================

The mends of the frontend type bytes (db42e35) and of the AXI reset (e8f1ce5) change the lane's and the
top's RTL, so every level was laid out again from the flow: the base lane, statistics partition and top
in full, the final lane in its frozen outline, pins and macros, and the final top as the base's routed
top through its routed ECO with the final lanes' views.

First layout of the final revision (c97259a)
--------------------------------------------

======================================  ===========================================================
Reading                                 Figure
======================================  ===========================================================
final top, sign-off, ``--only slack``   -6.4 ps at ``ing0_valid`` to ``u_lane0/ing_valid``; 3 of
                                        6,588 endpoints miss, -14.7 ps in all (lanes 0, 2 and 3)
final top, routed ECO's own timer       -8.6 ps at ``u_lane3/ing_valid``; the repair ended short
final lane alone, SS, OpenROAD on the   +9.5 ps at ``ing_ready`` from ``ing_valid`` under the lane's
routed DEF                              360 ps budget; base lane +19.6 ps (``write_slot``)
lane views, ``ing_valid`` setup at SS   base 66.8 to 86.4 ps, final 72.7 to 92.7 ps (first row)
final flat timing at SS                 -12.6 ps at ``rec_data[113]``, 10 endpoints, all on the
                                        record stream and ``scan_out[7]``; base flat +2.9 ps
======================================  ===========================================================

A first mend (9821e1b) had the final lane's closure ECO take ``ing_valid`` 12 ps later
(``constraints/qle_lane.frozen_top.sdc``). It moved 8 cells to SLVT, and the final top then passed its
slack check (+6.0 ps), but the flat misses stayed, and the flat clock-tree report showed why both
misses came: the final lanes' flops were clocked 18.9 ps earlier than the base's under the same frozen
top (mean 467.3 against 486.2 ps at SS; statistics partition and top unchanged).

Cause
-----

The insertion ECO of a later revision (``flow/insertion_eco.tcl``) matched the base's mean clock arrival
as the views' session measures it: the clock port with an ideal edge. Timed in OpenROAD on each routed
DEF at SS, the two lanes read:

=================================================  ===========  ===========
Clock port                                         base lane    final lane
=================================================  ===========  ===========
ideal edge (constraints without the driving cell)  211.8 ps     212.3 ps
driven by the constraints' BUFx4                   235.0 ps     216.8 ps
=================================================  ===========  ===========

The base tree's root is a BUFx12f on the port, which loads a driver heavily; the final lane's root has
the insertion ECO's BUFx2 before it, a light load. Under the top's tap buffer the base lane is therefore
23 ps later than with an ideal edge and the final lane only 4.5 ps, so the lanes matched on paper and
sat 18 ps apart in the top.

Mend
----

The insertion ECO now measures the later revision with the level's constraints as they are, the
driving cell on the clock port standing in for the top's tap buffer, against the base measured the same
way (``flow/insertion_measure.tcl``). The closure ECO takes the lane's own constraints again, and the
frozen-top constraints file is no longer read by the flow.

=========================================  ======================================================
After the mend                             Figure
=========================================  ======================================================
insertion ECO, final lane                  194.9 ps at SS against the base's 234.0 ps, 2 buffers,
                                           233.3 ps after
insertion ECO, statistics partition        290.2 ps against 290.2 ps, no buffer; DEF and GDS
                                           byte-identical to the base's
final lane closure ECO                     4 endpoints under 8 ps (worst +6.45 ps), 4 cells to
                                           SLVT, all kept at FF, worst hold 11.24 ps
final top, routed ECO's own timer          +2.9 ps setup at SS, +33.5 ps hold
final top, sign-off, ``--only slack``      PASS: setup +6.0 ps, hold +11.8 ps
=========================================  ======================================================

The whole sign-off runs of both revisions on these layouts are in ``runs/signoff_type_bytes.rst``.
