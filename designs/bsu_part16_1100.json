{
  "top": "bsu_part",
  "files": [
    "rtl/bsu_part.sv",
    "rtl/bsu_beam.sv",
    "rtl/bsu_beam_set.sv",
    "rtl/bsu_cand_ids.sv",
    "rtl/bsu_chunk_store.sv",
    "rtl/bsu_dist.sv",
    "rtl/bsu_hop_queue.sv",
    "rtl/bsu_lane_in.sv",
    "rtl/bsu_query_store.sv",
    "rtl/bsu_read_seq.sv",
    "rtl/bsu_result.sv",
    "rtl/bsu_slot_table.sv",
    "rtl/bsu_spill.sv",
    "rtl/bsu_visited.sv",
    "rtl/bsu_rf_128x64.sv",
    "rtl/bsu_sram_256x128.sv",
    "rtl/bsu_sram_256x64.sv",
    "rtl/bsu_clock_gate.sv",
    "rtl/bsu_sync.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bsu_tb",
    "files": [
      "rtl/bsu_top.sv",
      "rtl/bsu_ingress.sv",
      "rtl/bsu_router.sv",
      "rtl/bsu_station.sv",
      "rtl/bsu_dispatch.sv",
      "rtl/bsu_merge.sv",
      "rtl/bsu_record_queue.sv",
      "rtl/bsu_apb.sv",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/bsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsu_part/config.mk",
    "sdc": [
      "constraints/bsu_part.func.sdc"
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
