Whole sign-off runs on the layouts of b7ca83f
=============================================

Six whole runs of the ``signoff`` command, one at a time, ``-j 8 --record``, on the layouts that the flow builds
at b7ca83f (the base's layouts are byte-identical to those of f328020). Excerpts: each run's failed
items, figures line (cut at 300 characters) and verdict, as the command printed them.

``qle_lane``
------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=63402 die_area_um2=26895 core_area_um2=25463 cell_area_um2=10127 wire_length_um=5.5182e+05 power_mw=110.55 period_ns=0.709 setup_slack_ns=0.013055 hold_slack_ns=0.008407 timed_endpoints=37710 exc
    SIGNOFF PASS qle_lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    wall time: real	20m31.681s

``qle_stats``
-------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=41317 die_area_um2=22741 core_area_um2=20715 cell_area_um2=9052.6 wire_length_um=3.9751e+05 power_mw=160.28 period_ns=0.709 setup_slack_ns=0.029293 hold_slack_ns=0.008214 timed_endpoints=63076 ex
    SIGNOFF PASS qle_stats-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    wall time: real	16m28.819s

``qle_top``
-----------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31115 synth_cells=9879 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2313.9 wire_length_um=4.3059e+05 power_mw=604.05 period_ns=0.709 setup_slack_ns=0.004217 hold_slack_ns=0.009436 timed_endpoints
    SIGNOFF PASS qle_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    wall time: real	35m5.603s

``qle_lane-final``
------------------

::

    FAIL  slack        35 of 36 items passed, 227 s
            fail setup/func/SS: -0.00284 ns (at least 0), slow_req_ack to u_back.u_records.g_entry[3].held[71]$_DFFE_PP_/D; 10 of 18770 endpoints miss, by 0.007235 ns in all
    FAIL  clocks       9 of 10 items passed, 742 s
            fail port_skew/func/SS/clk: 0.036703 ns (at most 0.03545), u_back.u_records.dropped[0]$_DFF_P_/CLK at 0.279, mean 0.2423; 1 of 1419 port registers over
    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=67090 die_area_um2=26895 core_area_um2=25463 cell_area_um2=10317 wire_length_um=5.7281e+05 power_mw=111.11 period_ns=0.709 setup_slack_ns=-0.00284 hold_slack_ns=0.00731 timed_endpoints=38144 exce
    SIGNOFF FAIL qle_lane-final (not signed off): 26 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, goals, faults, record
    wall time: real	25m36.101s

``qle_stats-final``
-------------------

::

    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=41317 die_area_um2=22741 core_area_um2=20715 cell_area_um2=9052.6 wire_length_um=3.9751e+05 power_mw=160.28 period_ns=0.709 setup_slack_ns=0.029293 hold_slack_ns=0.008214 timed_endpoints=63076 ex
    SIGNOFF PASS qle_stats-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    wall time: real	16m13.916s

``qle_top-final``
-----------------

::

    FAIL  levels       1 of 2 items passed, 0 s
            fail qle_lane: build/signoff/qle_lane-final/report.json says FAIL
    figures: bench_lane_bytes_per_ns=22.57 bench_update_latency_cycles=17 bench_cycles=31035 synth_cells=9879 die_area_um2=1.6565e+05 core_area_um2=1.6381e+05 cell_area_um2=2322.2 wire_length_um=4.3062e+05 power_mw=606.3 period_ns=0.709 setup_slack_ns=0.001185 hold_slack_ns=0.007525 timed_endpoints=
    SIGNOFF FAIL qle_top-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
    wall time: real	34m46.661s

