{
  "top": "pixel_packer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/tile_bank.sv",
    "rtl/read_xbar.sv",
    "rtl/write_xbar.sv",
    "rtl/tile_port.sv",
    "rtl/config_regs.sv",
    "rtl/ring_node.sv",
    "rtl/inflight_map.sv",
    "rtl/quad_window.sv",
    "rtl/wave_table.sv",
    "rtl/wave_packer.sv",
    "rtl/pixel_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pixel_packer_tb",
    "files": [
      "tb/pixel_packer_tb_pkg.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/pixel_packer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=close",
      "+test=tile",
      "+test=tile_pins",
      "+test=ordering",
      "+test=ring",
      "+test=latency",
      "+test=reset",
      "+test=waves",
      "+test=starvation",
      "+test=random +seed=2 +macro_strict"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pixel_packer_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pixel_packer_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_quads_per_kcycle_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
