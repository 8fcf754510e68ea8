Top, whole sign-off runs
========================

Sixth run: the clock alignment timed
------------------------------------

The integration notes promise that paths between ``clk`` and ``axi_clk`` are timed with the chip's
25 ps edge alignment added to each clock's own uncertainty (46 ps for setup, 33 ps for hold), but the
constraints held only the 21 and 8 ps of each clock. With the alignment set between the two clocks in
both modes (fbdab85), ``signoff run --only slack`` on the fifth run's layout read::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.021142 ns (at least 0), u_axi.write_data[12]$_DFF_P_/QN to
                g_lane_link[3].u_link.reg_req_wdata[12]$_DFF_P_/D; 109 of 6588 endpoints miss

The 7 to 10 ps by which sign-off read these paths worse than the flow turned out to lie in the capture
clock. Stage by stage at FF, the flow's extraction and sign-off's agree on the ``axi_clk`` side (239.9
and 238.9 ps at ``u_axi.write_data[12]``) but part along the ``clk`` trunk, whose long nets carry more
load in sign-off's extraction (``clk_trunk_1`` drives 16.8 fF in the flow and 19.5 fF in sign-off):

==============================================  ============  ============
Arrival of ``clk`` at FF                        Flow (ps)     Sign-off (ps)
==============================================  ============  ============
``clk_trunk_1/Y``                               42.9          44.0
``clk_trunk_3/Y``                               107.9         115.5
``clkbuf_leaf_6_clk/Y``                         247.2         257.4
``g_lane_link[3].u_link.reg_req_wdata[12]``     302.3         312.0
==============================================  ============  ============

Via resistance is the same in both (the platform's 17.2 ohm on V1 to V3 and so on, which a trial with
the values set by hand confirmed). The partitions, with short clock nets, agree within 1 ps. Rather
than raise the routed hold margin everywhere, which at 20 ps had made the repair undo its rounds, the
flow repairs hold from ``axi_clk`` into ``clk`` against 33 + 12 ps from the clock tree on
(``CROSSING_HOLD_MARGIN`` in ``flow/qle_top/route.mk``). The rebuilt top added about 135 um2 of hold
buffers on those paths:

=============================================  ===============  ===============  ===============
                                               Layout of        Same layout,     Rebuilt
                                               4ee8d33          alignment timed  (fbdab85)
=============================================  ===============  ===============  ===============
setup, SS (ps)                                 +15.5            +9.1             +8.1
hold, FF (ps)                                  +3.9             -21.1            +9.1
cell area (um2)                                2,278            2,278            2,413
=============================================  ===============  ===============  ===============

The worst hold is now a port path (``ing3_conn[6]`` into ``u_lane3``) and the worst setup a crossbar
path inside the top. The sixth whole run (``--record``, eight threads, 37 minutes) ran at commit
89eee19, after the partitions' own whole runs at the same commit, with the bench that now cuts untyped
messages at every byte of their header::

   PASS  slack        36 of 36 items passed       (setup +8.1 ps at SS, hold +9.1 ps at FF)
   PASS  ir           2 of 2 items passed         (1.57% VDD at u_lane2, 1.48% VSS at u_lane0)
   PASS  power        4 of 4 items passed         (604.5 mW)
   PASS  drc          3 of 3 items passed         (341 of 1,705 windows)
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.79%, branches 99.37%)
   PASS  mutants      2 of 2 items passed         (26 of 30, control 19 of 20)
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS qle_top-base: 29 passed

The bench's twelve runs took 33.6 s. The project's own checks on this layout (``make own-signoff``,
``make signoff``'s project checks): flat setup +5.2 ps at SS and hold +8.2 ps at FF in both modes,
every ``clk`` flop within 30.7 ps of the mean at FF (35.5 ps allowed), SLVT 27.0%, the drop with spread
partition power 0.56% on VDD and 0.96% on VSS, and equivalence, reset and scan shift all pass.

Fifth run: signed off
---------------------

The fifth whole run (both modes, ``--record``, eight threads, 33 minutes) ran at commit 4ee8d33 with
the bench of 046fba8, on the top rebuilt with dont_touch scan-join repeaters and 14 ps of routed hold
margin, over the lane and statistics layouts that passed their own runs with the same bench::

   PASS  slack        36 of 36 items passed       (setup +15.5 ps at SS, hold +3.9 ps at FF)
   PASS  ir           2 of 2 items passed         (1.57% VDD at u_lane2, 1.48% VSS at u_lane0)
   PASS  power        4 of 4 items passed         (604.6 mW)
   PASS  drc          3 of 3 items passed         (341 of 1,705 windows)
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.64%, branches 99.05%)
   PASS  mutants      2 of 2 items passed         (26 of 30, control 19 of 20)
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS qle_top: 29 passed

The bench's twelve runs took 27.0 s. Hold is the thin figure. Its worst paths run from the AXI block's
write data to the lanes' and the statistics partition's register links, and sign-off reads them 7 to
10 ps worse than the flow's routed repair and routed timing do. With 8 ps of margin the layout kept
+1.3 ps (``--only slack`` on the layout of dfbb310), with 14 ps it keeps +3.9 ps, and at 20 ps the
repair found 1,856 endpoints under the margin, undid both its rounds and left -1.9 ps, so 14 ps stays.
A later trial had the repair extract every net exactly, where it normally prices only the nets near the
worst slack exactly. It put in 259 hold buffers, against 260 in the signed-off layout, and sign-off's
hold stayed at +3.9 ps on the same path, so the trial was dropped and the gap's cause is still open.
The path itself is clear in sign-off's FF report: ``u_axi.write_data[12]`` is clocked by ``axi_clk`` at
239 ps and ``g_lane_link[3].u_link.reg_req_wdata[12]`` by ``clk`` at 312 ps, so 73 ps of skew work
against hold, and three hold buffers and the data path (90 ps in all) leave 3.9 ps after the library
hold time and uncertainty. Balancing ``axi_clk`` to ``clk`` at the links, rather than at the AXI block,
would remove most of that skew.
The project's own checks on this layout (``make own-signoff``): flat timing +8.7 ps of setup at SS and
+8.2 ps of hold at FF in both modes, clock skew over the 52,162 flops 45.0 ps at SS and 56.8 ps at FF,
SLVT 27.0%, and the drop with spread partition power 0.53% on VDD and 0.96% on VSS.

Fourth run: the drop closed, one scan join short
------------------------------------------------

The third run's open drop was not a fault of the tool. Sign-off's analysis draws each partition's
current into its M6 supply pins along the partition's centre line (``ir/VDD.current.csv`` shows lane
0's 157 mA entering all 24 of its VDD straps at x 108.54 um), and nearly all of the 24 mV that it read
there was local: the current ran 2.2 to 3.2 um along each thin M6 strap to the nearest M7 strap, and
the nearest VSS bumps stood 18 um off that line. The same analysis in a scratch session, with the top's
grid regenerated, read 3.24% and 3.87% on the old grid, 2.02% and 2.57% with an M7 pair on the lanes'
centre line, and 1.47% and 1.36% with bump columns over each partition's centre line as well. Commit
dc63307 builds both (77 bumps a rail), and ``signoff run --only ir`` on its layout read 1.56% on VDD
and 1.47% on VSS, so the pending row went.

The whole run at dc63307 (eight threads, 43 minutes) then failed one item::

   PASS  ir           2 of 2 items passed         (1.56% VDD at u_lane2, 1.47% VSS at u_lane0)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.015969 ns (at least 0), u_lane3/scan_out[0] to u_stats/scan_in[0]
   SIGNOFF FAIL qle_top (not signed off): 28 passed; failed: slack

The M7 straps had moved, so the top was routed afresh, and the 410 um scan join from lane 3 to the
statistics partition came out slower. Its path shows why it had so little margin: of the BUFx12f
repeaters that the stitch lays every 70 um, placement repair had removed most, and the later repairs
had sized the rest down to BUFx2 and a hold buffer (an HB1xp67 with a 187 ps slew drove the first
leg). Commit dfbb310 holds the repeaters dont_touch. The flow's own measure of that join then went
from +2.3 ps to +94.8 ps of setup at the slow corner, and the run was not recorded.

Third run: open only on the drop at the partitions' centre lines
-----------------------------------------------------------------

The third whole run (both modes, ``--record``, eight threads, 38 minutes) ran at commit fb1607a on the
top with the new M8 and M9 grid. Every check passed, and ``ir`` stays open under its pending row,
which names it a fault of the tool::

   PASS  slack        36 of 36 items passed       (setup +20.1 ps at SS, hold +9.7 ps at FF)
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed         (341 of 1,705 windows)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed         (26 of 30, control 19 of 20)
   PASS  levels       2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.4187 % (at most 2.2), 23.9 mV at u_lane0 (108.54, 67.317)
           fail drop/VSS: 4.1487 % (at most 2.2), 29 mV at u_lane0 (108.54, 66.933)
   SIGNOFF OPEN qle_top (not signed off): 28 passed; open: ir

The figures in ``runs/signoff.csv`` are this run's. The project's own drop check (``make
own-signoff``, key ``ir-qle_top``) reads 0.84% on VDD and 0.61% on VSS on this layout, and flat timing
across the levels reads +11.8 ps of setup at SS and +8.2 ps of hold at FF.

Second run: the grid under the partitions' power
------------------------------------------------

The second whole ``signoff run`` of ``qle_top`` (both modes, ``--record``, eight threads, 41 minutes)
ran at commit f42ca23 on the top of dd0d9f9, rebuilt on the signed-off lane (layout of 3c49d98) and
statistics partition (layout of 0367fc5). The top now keeps the RTL's scan joins at the partition pins,
buffers the long scan hops between partitions, prices paths between partitions in its clock ECO,
merges the GDS with one copy of each cell, and lists the lanes' constant reserved record bits as a
static crossing. Every check passed but the static drop::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed       (setup +13.7 ps, hold +9.6 ps)
   PASS  crossings    3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed         (26 of 30, control 19 of 20)
   PASS  drc          3 of 3 items passed         (341 of 1,705 windows, 2,472 s)
   PASS  levels       2 of 2 items passed         (both partitions' runs say PASS)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.9021 % (at most 2.2), 41.3 mV at u_lane0 (108.54, 67.317)
           fail drop/VSS: 7.0969 % (at most 2.2), 49.7 mV at u_lane3 (108.54, 477.333)
   SIGNOFF FAIL qle_top (not signed off): 28 passed; failed: ir

The partitions' whole runs now pass on their present GDS, so their run power (110.1 mW a lane, 160.2
mW for the statistics partition) enters the top's drop analysis, where the first run had only the
top's own cells. The analysis draws each partition's current at one point of its supply pins, at its
centre: ``ir/VDD.current.csv`` shows lane 0's 157 mA entering through the M6 pin straps at y 64.6 and
70.0 um, at x 108.54 only. The project's own estimate, with each partition cut into 10.8 um tiles that
carry their share of its power, read 2.66% on VDD at the statistics partition's east edge, 35 um
beyond the last column of VDD bumps, and 1.76% on VSS, once it took the kit's 0.4 ohm a square on M8
and M9. Commit fb1607a puts the M8 and M9 straps at 1.92 um every 6.25 um a rail (from 1.6 um every
12.5 um), which brings that estimate to 0.84% and 0.61%. Sign-off's analysis then reads 3.42% on VDD
and 4.15% on VSS, still at the lanes' single points, and stays open as a fault of the tool, with the
own check ``ir-qle_top`` standing in.

=====================  =====================================  =====================================
Figure                 Top of dd0d9f9 (second run)            Top of fb1607a (--only power,ir)
=====================  =====================================  =====================================
setup slack (SS)       +13.7 ps                               +13.5 ps (flow's routed timing)
hold slack (FF)        +9.6 ps                                +10.6 ps (flow's routed timing)
drop, sign-off         5.90% VDD, 7.10% VSS                   3.42% VDD, 4.15% VSS
drop, own check        2.66% VDD, 1.76% VSS                   0.84% VDD, 0.61% VSS
power                  602.0 mW (workload, TT)                602.1 mW
=====================  =====================================  =====================================

First run
---------

The first whole ``signoff run`` of ``qle_top`` (both modes, ``--record``, four threads) ran on the
routed top of 74c94e6, built on the lane layout of 6bf24d1 and the statistics layout of 0367fc5. The
top's own flow takes under three minutes from its netlist to GDS (placement 9 s, tree 10 s, global
route 29 s, detailed route and fill 30 s).

Results as far as the run had come when this record was written::

   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 160 crossings with no [[crossing]] entry: u_lane0.slow_req_data[127]
           (asynchronous) to u_merge.u_output.second_data[127] (clk) ...
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.025361 ns, u_lane3/scan_out[0] to u_stats/scan_in[0]; 21 of 6588
           fail min_period/func/SS: -0.022445 ns, u_lane0/clk
           fail hold/func/FF: -0.003638 ns, ing3_valid to u_lane3/ing_valid
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 1175 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0] ...
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: qle_lane is not drawn as in its library
   FAIL  rtl          5 of 6 items passed (the same eight scan_in pins)
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed (0.40% VDD, 0.35% VSS at the bumps, limit 2.2%)
   PASS  clocks       16 of 16 items passed
   PASS  sdc, constrained, exceptions
   PASS  gatesim      24 of 25 (its pending row, from the old sweep, has nothing left to fail)

Causes as far as they are known:

- ``structure``: AXI4-Lite registers are word-addressed, so address bits 1:0 are never read. They are
  listed under ``[[allow]]`` since this run.
- ``crossings``: the lanes' reserved record bits are constant inside the lane, so the lane's timing
  view gives them no clock, and the record merge's registers read them as asynchronous inputs.
- ``slack``: the lane's own 22.4 ps miss (layout of 6bf24d1) shows as ``min_period``; the scan path
  from lane 3 to the statistics partition misses by 25 ps in the ``func`` mode, and one ingress pin
  misses hold by 3.6 ps at the fast corner.
- ``equiv`` and ``rtl``: the partitions' ``scan_in`` pins are fed from the top's chain joins, which
  are stitched at layout and are not in the synthesized netlist. ``[[inserted]]`` names only the top's
  own scan ports.
- ``lvs``: the top's merged GDS and the lane's GDS named in the configuration are the same file as the
  top's copy; why the lane reads as not drawn as in its library is not known yet.

``mutants`` then passed: of the 30 mutants 24 were caught, 2 hung the bench (caught by its watchdog),
2 were proved equivalent and 4 survived (among them a sweep cancel compare in the lane ring and the
statistics link's busy term); of the 20 control mutants 17 were caught, 2 hung, 1 was equivalent and 1
survived. Its only failing item was its pending row, which is now removed, as is the gate simulation
row. The ``drc`` step, which runs the kit's deck window by window over the merged GDS, had not finished
after 80 minutes when this record was written, so DRC of the top is not judged yet.
