{
  "top": "sweetpea",
  "files": [
    "rtl/sweetpea.v",
    "rtl/sweetpea_clock_gate.v",
    "rtl/sweetpea_coef.v",
    "rtl/sweetpea_engine.v",
    "rtl/sweetpea_lane.v",
    "rtl/sweetpea_line_banks.v",
    "rtl/sweetpea_mbist.v",
    "rtl/sweetpea_post.v",
    "rtl/sweetpea_regs.v",
    "rtl/sweetpea_reset_sync.v",
    "rtl/sweetpea_result.v",
    "rtl/sweetpea_ring_node.v",
    "rtl/sweetpea_row_reduce.v",
    "rtl/sweetpea_sequencer.v",
    "rtl/sweetpea_sram.v",
    "rtl/sweetpea_sync.v",
    "rtl/sweetpea_tile_in.v",
    "rtl/sweetpea_tree.v",
    "rtl/sweetpea_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sweetpea_tb",
    "files": [
      "model/sweetpea_model.sv",
      "tb/sweetpea_stimulus.sv",
      "tb/sweetpea_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter +seed=2",
      "+test=segments +seed=3",
      "+test=demosaic +seed=4",
      "+test=stalls +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ring_regs +seed=8",
      "+test=mbist",
      "+test=mbist_fault +sram_fault",
      "+test=widths +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sweetpea_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sweetpea_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
