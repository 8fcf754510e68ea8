Whole sign-off runs on the layouts of abbda52
=============================================

Whole runs of the ``signoff`` command, one at a time, ``--record``, ``-j 8``, on the layouts that the flow
builds at abbda52 for both revisions: every level laid out again after the mends of the frontend type
bytes (db42e35) and of the AXI reset (e8f1ce5), the final lane with the insertion ECO measured as the top
drives the clock port (``runs/frozen_top_ingress.rst``). Excerpts: each run's figures line (cut at 300
characters), its verdict, the time at which its last check ended, and the survivors that the mutants
check named.

``qle_lane`` (base)
-------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=63884 die_area_um2=26895 core_area_um2=25463 cell_area_um2=10101 wire_length_um=5.5379e+05 power_mw=111.13 period_ns=0.709 setup_slack_ns=0.015973 hold_slack_ns=0.008015 timed_endpoints=37710 excepti
    SIGNOFF PASS qle_lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    last check ended after 1318 s

``qle_stats`` (base)
--------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=41317 die_area_um2=22741 core_area_um2=20715 cell_area_um2=9052.6 wire_length_um=3.9751e+05 power_mw=160.28 period_ns=0.709 setup_slack_ns=0.029293 hold_slack_ns=0.008214 timed_endpoints=63076 except
    SIGNOFF PASS qle_stats-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    last check ended after 1038 s

``qle_top`` (base)
------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=9847 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2409.5 wire_length_um=4.3017e+05 power_mw=606.42 period_ns=0.709 setup_slack_ns=0.005955 hold_slack_ns=0.012387 timed_endpoints=135
    SIGNOFF PASS qle_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    last check ended after 2004 s

``qle_lane`` (final)
--------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=67666 die_area_um2=26895 core_area_um2=25463 cell_area_um2=10505 wire_length_um=5.6108e+05 power_mw=111.27 period_ns=0.709 setup_slack_ns=0.008953 hold_slack_ns=0.011236 timed_endpoints=38144 excepti
    SIGNOFF PASS qle_lane-final: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    wall time 22:41.17 (minutes:seconds)

``qle_stats`` (final)
---------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=41317 die_area_um2=22741 core_area_um2=20715 cell_area_um2=9052.6 wire_length_um=3.9751e+05 power_mw=160.28 period_ns=0.709 setup_slack_ns=0.029293 hold_slack_ns=0.008214 timed_endpoints=63076 except
    SIGNOFF PASS qle_stats-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    wall time 16:40.53 (minutes:seconds)

``qle_top`` (final)
-------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=9847 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2409.5 wire_length_um=4.3017e+05 power_mw=606.96 period_ns=0.709 setup_slack_ns=0.005955 hold_slack_ns=0.01178 timed_endpoints=1354
    SIGNOFF PASS qle_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
    wall time 36:45.99 (minutes:seconds)

Survivors
---------

The mutants checks passed their thresholds at every level and named these survivors. Those of the lanes
and the top are traced in ``runs/mutant_survivors.rst``; those of the statistics partition's own runs (2,
12, 93, 99) are not traced. Paths of the final revision are those of its patched copy under the build
folder.

``qle_lane``::

    survivor 27 (all): rtl/lane/qle_lane_track.sv:562: bit 1 of '5'(occupancy) + 5'(pushes)' stuck at 0, in the logic of u_back.u_track.push_kind (Yosys's $add, pin Y, bit 1 of 5)
    survivor 94 (control): rtl/lane/qle_lane_ring.sv:318: bit 13 of a constant inverted in 'end else if (starved == ($clog2(HOLD_AFTER) + 1)'(HOLD_AFTER - 1)) begin', in the logic of u_back.u_ring.starved (Yosys's $mux, pin B, bit 13 of 15)
    survivor 96 (control): rtl/lane/qle_lane_back.sv:644: 'r5.event_kind[e] != BACK_NONE' stuck at 1, in the logic of u_back.r5_has_events
    survivor 106 (control): rtl/lane/qle_lane_back.sv:644: 'r5.event_kind[e] != BACK_NONE' stuck at 1, in the logic of u_back.r5_has_events
    survivor 108 (control): rtl/lane/qle_lane_track.sv:560: the value after 'if (!blocked && !full) begin' stuck at 1 in 'if (kind != KIND_NONE && pushes < PUSHES) begin', in the logic of u_back.u_track.lost_out

``qle_stats``::

    survivor 2 (all): rtl/common/qle_clock_gate.sv:9: u_bank1.u_lookup_gate.enable stuck at 1 at pin ENA of u_bank1.u_lookup_gate.u_cell
    survivor 12 (all): rtl/stats/qle_stats_bank.sv:265: reset stuck at 0 in '!reset', in the logic of u_bank4.reg_done
    survivor 93 (control): rtl/stats/qle_stats_bank.sv:102: '!reset' stuck at 1, in the logic of u_bank6.request_valid
    survivor 99 (control): rtl/stats/qle_stats_bank.sv:286: reset stuck at 0 in '!reset', in the logic of u_bank6.clear_address

``qle_top``::

    survivor 4 (all): rtl/lane/qle_lane_ring.sv:280: u_lane3.u_back.u_ring.write_conn[0] inverted in 'write_conn == sweep_conn', in the logic of u_lane3.u_back.u_ring.set_cancel (Yosys's $eq, pin A, bit 0 of 8)
    survivor 16 (all): rtl/stats/qle_stats_link.sv:70: 'reg_rsp_val && reg_rsp_ack' stuck at 1 in '!(reg_rsp_val && reg_rsp_ack)', in the logic of u_stats.u_link.busy_next
    survivor 17 (all): rtl/lane/qle_lane_frame_bundle.sv:35: u_lane1.u_front.u_bundle.framed[171] inverted in 'if (j == s + 1 && framed.shift || j == s - 1 && framed.lead || j == s && !framed.shift && !framed.lead) begin', in the logic of u_lane1.u_front.u_bundle.start
    survivor 19 (all): rtl/common/qle_sram_2p_128x64.sv:17: u_lane0.u_back.g_slot[0].u_buffer.g_entry[0].u_gate.clk inverted at pin wclk of u_lane0.u_front.u_context.g_pair[1].g_half[1].u_regfile.u_macro
    survivor 90 (control): rtl/lane/qle_lane_frame_loop.sv:237: u_lane1.u_front.u_chain.header[155] stuck at 0 in 'if (!header[k].complete) begin', in the logic of u_lane1.u_front.u_loop.error_inside

``qle_lane-final``::

    survivor 5 (all): rtl/lane/qle_lane_track.sv:175: u_back.u_track.nul[5] stuck at 1 in 'nul[body_at[m][3:0]]', in the logic of u_back.u_track.body_starts_nul (Yosys's $bmux, pin A, bit 5 of 16)
    survivor 94 (control): rtl/lane/qle_lane_ring.sv:318: bit 13 of a constant inverted in 'end else if (starved == ($clog2(HOLD_AFTER) + 1)'(HOLD_AFTER - 1)) begin', in the logic of u_back.u_ring.starved (Yosys's $mux, pin B, bit 13 of 15)
    survivor 96 (control): rtl/lane/qle_lane_back.sv:648: 'r5.event_kind[e] != BACK_NONE' stuck at 1, in the logic of u_back.r5_has_events
    survivor 106 (control): rtl/lane/qle_lane_back.sv:648: 'r5.event_kind[e] != BACK_NONE' stuck at 1, in the logic of u_back.r5_has_events
    survivor 108 (control): rtl/lane/qle_lane_track.sv:566: the value after 'if (!blocked && !full) begin' stuck at 1 in 'if (kind != KIND_NONE && pushes < PUSHES) begin', in the logic of u_back.u_track.lost_out

``qle_stats-final``::

    survivor 2 (all): rtl/common/qle_clock_gate.sv:9: u_bank1.u_lookup_gate.enable stuck at 1 at pin ENA of u_bank1.u_lookup_gate.u_cell
    survivor 12 (all): rtl/stats/qle_stats_bank.sv:265: reset stuck at 0 in '!reset', in the logic of u_bank4.reg_done
    survivor 93 (control): rtl/stats/qle_stats_bank.sv:102: '!reset' stuck at 1, in the logic of u_bank6.request_valid
    survivor 99 (control): rtl/stats/qle_stats_bank.sv:286: reset stuck at 0 in '!reset', in the logic of u_bank6.clear_address

``qle_top-final``::

    survivor 4 (all): rtl/lane/qle_lane_ring.sv:280: u_lane3.u_back.u_ring.write_conn[0] inverted in 'write_conn == sweep_conn', in the logic of u_lane3.u_back.u_ring.set_cancel (Yosys's $eq, pin A, bit 0 of 8)
    survivor 5 (all): rtl/lane/qle_lane_frame_bundle.sv:105: u_lane2.u_front.u_bundle.framed[163] stuck at 0 in 'framed.lead | framed.request_start | framed.untyped_start', in the logic of u_lane2.u_front.u_bundle.u_literal.untyped_first
    survivor 18 (all): rtl/stats/qle_stats_link.sv:70: 'reg_rsp_val && reg_rsp_ack' stuck at 1 in '!(reg_rsp_val && reg_rsp_ack)', in the logic of u_stats.u_link.busy_next
    survivor 20 (all): rtl/common/qle_sram_2p_128x64.sv:17: u_lane0.u_back.g_slot[0].u_buffer.g_entry[0].u_gate.clk inverted at pin wclk of u_lane0.u_front.u_context.g_pair[1].g_half[1].u_regfile.u_macro
    survivor 90 (control): rtl/lane/qle_lane_frame_loop.sv:237: u_lane1.u_front.u_chain.header[155] stuck at 0 in 'if (!header[k].complete) begin', in the logic of u_lane1.u_front.u_loop.error_inside
