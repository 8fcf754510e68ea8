Top, first whole sign-off run
=============================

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
