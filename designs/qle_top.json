{
  "top": "qle_top",
  "files": [
    "rtl/qle_pkg.sv",
    "rtl/lane/qle_lane_crc_pkg.sv",
    "rtl/lane/qle_lane_pkg.sv",
    "rtl/lane/qle_lane_track_pkg.sv",
    "rtl/stats/qle_stats_pkg.sv",
    "rtl/common/qle_clock_gate.sv",
    "rtl/common/qle_sram_1p_256x64.sv",
    "rtl/common/qle_sram_2p_128x64.sv",
    "rtl/common/qle_sync.sv",
    "rtl/lane/qle_lane.sv",
    "rtl/lane/qle_lane_back.sv",
    "rtl/lane/qle_lane_bin.sv",
    "rtl/lane/qle_lane_context.sv",
    "rtl/lane/qle_lane_fifo.sv",
    "rtl/lane/qle_lane_frame_bundle.sv",
    "rtl/lane/qle_lane_frame_chain.sv",
    "rtl/lane/qle_lane_frame_length.sv",
    "rtl/lane/qle_lane_frame_loop.sv",
    "rtl/lane/qle_lane_front.sv",
    "rtl/lane/qle_lane_hash.sv",
    "rtl/lane/qle_lane_hash_fix.sv",
    "rtl/lane/qle_lane_ingress.sv",
    "rtl/lane/qle_lane_pop.sv",
    "rtl/lane/qle_lane_regs.sv",
    "rtl/lane/qle_lane_ring.sv",
    "rtl/lane/qle_lane_track.sv",
    "rtl/stats/qle_stats.sv",
    "rtl/stats/qle_stats_bank.sv",
    "rtl/stats/qle_stats_counters.sv",
    "rtl/stats/qle_stats_link.sv",
    "rtl/stats/qle_stats_table.sv",
    "rtl/top/qle_axi_slave.sv",
    "rtl/top/qle_rec_merge.sv",
    "rtl/top/qle_reg_bridge.sv",
    "rtl/top/qle_reg_link_master.sv",
    "rtl/top/qle_reset_dist.sv",
    "rtl/top/qle_round_robin.sv",
    "rtl/top/qle_top.sv",
    "rtl/top/qle_two_entry_buffer.sv",
    "rtl/top/qle_xbar.sv",
    "rtl/top/qle_xbar_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "qle_tb",
    "files": [
      "tb/qle_tb_pkg.sv",
      "tb/qle_tb_port_checks.sv",
      "tb/qle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=protocol",
      "+test=framing",
      "+test=ring_full",
      "+test=timestamps",
      "+test=records",
      "+test=banks",
      "+test=latency",
      "+test=axi +axi_phase=1",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qle_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "qle_lane",
    "qle_stats"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qle_top/config.mk",
    "sdc": [
      "constraints/qle_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
