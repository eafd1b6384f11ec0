{
  "top": "bluff_tst",
  "files": [
    "rtl/bluff_tst_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bluff_tst.sv",
    "rtl/bluff_tst_core.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/clusterer.sv",
    "rtl/coincidence.sv",
    "rtl/delay_line.sv",
    "rtl/event_builder.sv",
    "rtl/kit_cells.sv",
    "rtl/link_receiver.sv",
    "rtl/list_ram.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/pair_generator.sv",
    "rtl/prediction.sv",
    "rtl/register_file.sv",
    "rtl/reset_mux.sv",
    "rtl/residual_lane.sv",
    "rtl/scan_out_mux.sv",
    "rtl/seed_view.sv",
    "rtl/spi_slave.sv",
    "rtl/synchronizer.sv",
    "rtl/trigger_clock.sv",
    "rtl/vote_fifo.sv",
    "rtl/vote_ram.sv",
    "rtl/vote_rmw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hit_x0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_x1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_x2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_x3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_y0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_y1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_y2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hit_y3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bluff_tst_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/test_program_pkg.sv",
      "tb/link_driver.sv",
      "tb/spi_master.sv",
      "tb/frame_monitor.sv",
      "tb/bluff_tst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=directed,review_forwarding,review_boundary,review_peak",
      "+case=review_split,review_lost,review_commit,review_close",
      "+case=random_1 +seed=1",
      "+case=random_2 +seed=2",
      "+test=resets +seed=3",
      "+test=spi,commit_pending,carried_flags",
      "+test=mbist,commit_at_copy +seed=4",
      "+case=workload",
      "+test=start +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+case=sweep,link_errors +seed=6",
      "+test=test_mode,lagging_links +seed=7",
      "+test=scan_enable,drop_records,late_join,lost_frame,leading_links,drop_capacity,record_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bluff_tst_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seed_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
