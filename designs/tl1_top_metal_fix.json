{
  "top": "tl1_top",
  "files": [
    "build/tl1_top_metal_fix/src/rtl/tl1_pkg.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_axi_read.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_bank.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_bank_fill.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_bank_lookup.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_bank_queue.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_bank_slots.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_clock_gate.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_command_cdc.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_fill_stage.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_flush_seq.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_lockstep_compare.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_miss_tracker.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_port_regs.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_reset_sync.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_ring_node.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_sram_data.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_sram_stage.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_sram_tag.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_sync.sv",
    "build/tl1_top_metal_fix/src/rtl/tl1_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952381,
      "target_ns": 0.952381
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl1_top_tb",
    "files": [
      "build/tl1_top_metal_fix/src/tb/tl1_ref_pkg.sv",
      "build/tl1_top_metal_fix/src/tb/tl1_axi_l2.sv",
      "build/tl1_top_metal_fix/src/tb/tl1_ring_driver.sv",
      "build/tl1_top_metal_fix/src/tb/tl1_top_tb.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=1",
      "+test=misses +seed=2",
      "+test=fill_race",
      "+test=lockstep",
      "+test=flush",
      "+test=axi_error",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ],
    "seconds": 8
  },
  "spec": "doc/specification.rst",
  "model": "build/tl1_top_metal_fix/src/tb/tl1_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "tl1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tl1_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
