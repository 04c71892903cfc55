{
  "top": "dre",
  "files": [
    "build/eco/source/rtl/dre_pkg.sv",
    "build/eco/source/rtl/dre_clock_gate.sv",
    "build/eco/source/rtl/dre_sync.sv",
    "build/eco/source/rtl/dre_reset_sync.sv",
    "build/eco/source/rtl/dre_step_mult.sv",
    "build/eco/source/rtl/dre_lane.sv",
    "build/eco/source/rtl/dre_window_rf.sv",
    "build/eco/source/rtl/dre_bank_port.sv",
    "build/eco/source/rtl/dre_out_pack.sv",
    "build/eco/source/rtl/dre_tile_seq.sv",
    "build/eco/source/rtl/dre_tile.sv",
    "build/eco/source/rtl/dre_sram_256x128.sv",
    "build/eco/source/rtl/dre_bank_front.sv",
    "build/eco/source/rtl/dre_feeder.sv",
    "build/eco/source/rtl/dre_collector.sv",
    "build/eco/source/rtl/dre_cfg_port.sv",
    "build/eco/source/rtl/dre_cfg_regs.sv",
    "build/eco/source/rtl/dre_block_count.sv",
    "build/eco/source/rtl/dre.sv"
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
      "build/eco/source/tb/dre_tb_model.sv",
      "build/eco/source/tb/dre_tb_board.sv",
      "build/eco/source/tb/dre_tb.sv"
    ],
    "inc": [
      "build/eco/source"
    ],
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
  "model": "build/eco/source/model/dre_model.py",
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
