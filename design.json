{
  "top": "dre",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_sync.sv",
    "rtl/dre_reset_sync.sv",
    "rtl/dre_step_mult.sv",
    "rtl/dre_lane.sv",
    "rtl/dre_window_rf.sv",
    "rtl/dre_bank_port.sv",
    "rtl/dre_out_pack.sv",
    "rtl/dre_tile_seq.sv",
    "rtl/dre_tile.sv",
    "rtl/dre_sram_256x128.sv",
    "rtl/dre_bank_front.sv",
    "rtl/dre_feeder.sv",
    "rtl/dre_collector.sv",
    "rtl/dre_cfg_port.sv",
    "rtl/dre_cfg_regs.sv",
    "rtl/dre_block_count.sv",
    "rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/dre_tb_model.sv",
      "tb/dre_tb_board.sv",
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stall +seed=2",
      "+test=banks +seed=3",
      "+test=settings +seed=4",
      "+test=extremes +seed=5",
      "+test=malformed +seed=6",
      "+test=reset +seed=7",
      "+test=minreset +seed=8",
      "+test=regs +seed=9",
      "+test=saturation +seed=10",
      "+test=blocks +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": [
    "dre_tile",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/dre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}