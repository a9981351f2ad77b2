{
  "top": "edc_lane",
  "files": [
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bits.sv",
    "rtl/common/sram_64x21.sv",
    "rtl/lane/edc_lane.sv",
    "rtl/lane/edge_clamp.sv",
    "rtl/lane/edge_sum.sv",
    "rtl/lane/edge_table.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_reset.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/pipe_delay.sv",
    "rtl/lane/symbol_history.sv",
    "rtl/lane/volterra_tail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "wr_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edc_lane_tb",
    "files": [
      "tb/models/fakeram7_64x21.sv",
      "model/edc_lane_model_pkg.sv",
      "tb/lane/edc_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=clock_phase +seed=3",
      "+test=settings +seed=4",
      "+test=extremes +seed=5",
      "+test=reset_write +seed=6 +verilator+rand+reset+2",
      "+test=reset_lane +seed=7 +verilator+rand+reset+2",
      "+test=reset_both +seed=8 +verilator+rand+reset+2",
      "+test=table_drop +seed=9",
      "+test=fifo_errors +seed=10",
      "+test=latency +seed=11",
      "+test=core_stop +seed=12 +lane_stop=28"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edc_lane_model_pkg.sv",
  "macros": [
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/edc_lane_8gbd.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}