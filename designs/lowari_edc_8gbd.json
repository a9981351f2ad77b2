{
  "top": "lowari_edc",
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
    "rtl/lane/volterra_tail.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/top/cfg_decoder.sv",
    "rtl/top/cfg_registers.sv",
    "rtl/top/lane_feed.sv",
    "rtl/top/lowari_edc.sv",
    "rtl/top/pattern_memory.sv",
    "rtl/top/prbs_gen.sv",
    "rtl/top/response_queue.sv",
    "rtl/top/segment_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lowari_edc_tb",
    "files": [
      "tb/models/fakeram7_64x21.sv",
      "tb/models/fakeram_256x64.sv",
      "model/edc_lane_model_pkg.sv",
      "model/edc_top_model_pkg.sv",
      "tb/top/edc_top_bench_pkg.sv",
      "tb/top/lowari_edc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs +seed=2",
      "+test=regs +seed=12",
      "+test=busy +seed=3",
      "+test=sequencer +seed=4",
      "+test=prbs +seed=5",
      "+test=prbs +seed=36",
      "+test=resets +seed=6",
      "+test=resets +seed=16",
      "+test=latency +seed=7",
      "+test=lockstep +seed=9",
      "+test=scan +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edc_top_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x21",
    "edc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lowari_edc_8gbd.func.sdc"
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