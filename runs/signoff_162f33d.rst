Whole sign-off runs on the layouts of 162f33d
=============================================

Two whole runs of the ``signoff`` command, one at a time, ``--record``, on the final revision's layouts
that the flow builds at 162f33d, where the closure ECO after routing (``runs/closure_eco.rst``) changed
the final lane. The final statistics partition and every base level are byte-identical to the layouts
of b7ca83f, whose runs stand (``runs/signoff_b7ca83f.rst``). Excerpts: each run's figures line (cut at
300 characters), verdict and wall time as the command printed them, and the top's mutant survivors.

``qle_lane-final`` (``-j 6``)
-----------------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=67090 die_area_um2=26895 core_area_um2=25463 cell_area_um2=10317 wire_length_um=5.7281e+05 power_mw=111.12 period_ns=0.709 setup_slack_ns=0.001042 hold_slack_ns=0.007366 timed_endpoints=38144 excepti
    SIGNOFF PASS qle_lane-final: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    wall time: real	30m9.801s

``qle_top-final`` (``-j 8``)
----------------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=9879 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2322.2 wire_length_um=4.3062e+05 power_mw=606.32 period_ns=0.709 setup_slack_ns=0.003732 hold_slack_ns=0.007499 timed_endpoints=135
    SIGNOFF PASS qle_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
    wall time: real	35m5.387s

The top's mutants passed with 26 of 30 caught (2 proved equivalent) and 19 of 20 of the control draw
(1 equivalent); the command named these survivors:

::

    survivor 4 (all): rtl/lane/qle_lane_ring.sv:280: u_lane3.u_back.u_ring.write_conn[0] inverted in 'write_conn == sweep_conn', in the logic of u_lane3.u_back.u_ring.set_cancel (Yosys's $eq, pin A, bit 0 of 8)
    survivor 5 (all): rtl/lane/qle_lane_frame_bundle.sv:105: u_lane2.u_front.u_bundle.framed[163] stuck at 0 in 'framed.lead | framed.request_start | framed.untyped_start', in the logic of u_lane2.u_front.u_bundle.u_literal.untyped_first
    survivor 18 (all): rtl/stats/qle_stats_link.sv:70: 'reg_rsp_val && reg_rsp_ack' stuck at 1 in '!(reg_rsp_val && reg_rsp_ack)', in the logic of u_stats.u_link.busy_next
    survivor 20 (all): rtl/common/qle_sram_2p_128x64.sv:17: u_lane0.u_back.g_slot[0].u_buffer.g_entry[0].u_gate.clk inverted at pin wclk of u_lane0.u_front.u_context.g_pair[1].g_half[1].u_regfile.u_macro
    survivor 90 (control): rtl/lane/qle_lane_frame_loop.sv:237: u_lane1.u_front.u_chain.header[155] stuck at 0 in 'if (!header[k].complete) begin', in the logic of u_lane1.u_front.u_loop.error_inside

``qle_top`` (base, ``-j 8``), run again
---------------------------------------

After the flat-view margin on the scan outputs was taken back (``runs/flat_port_margin.rst``), the base
top was rebuilt byte for byte as signed off at b7ca83f and run whole once more at 11c71c1, beside a
rebuild of the final revision's layouts (also byte for byte as signed off):

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=9879 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2313.9 wire_length_um=4.3059e+05 power_mw=604.05 period_ns=0.709 setup_slack_ns=0.004217 hold_slack_ns=0.009436 timed_endpoints=135
    SIGNOFF PASS qle_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    wall time: real	36m40.141s
