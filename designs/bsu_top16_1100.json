{
  "top": "bsu_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "defines": {
    "BSU_DIST_LANES": "16"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsu_tb",
    "files": [
      "tb/bsu_tb_pkg.sv",
      "tb/bsu_fabric.sv",
      "tb/bsu_gather.sv",
      "tb/bsu_apb_driver.sv",
      "tb/bsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=short_hops",
      "+test=open_backlog",
      "+test=bank_switch",
      "+test=slot_reuse",
      "+test=core_reset",
      "+test=edges",
      "+test=empty_hops",
      "+test=contention",
      "+test=config_writes",
      "+test=apb_reset",
      "+test=min_resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bsu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsu_top/config.mk",
    "sdc": [
      "constraints/bsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_lane_dimension",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
