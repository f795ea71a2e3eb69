{
  "top": "shortcut_engine",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/crc16_hash.sv",
    "rtl/mac_ingress.sv",
    "rtl/frame_dispatcher.sv",
    "rtl/header_processor.sv",
    "rtl/hold_bank.sv",
    "rtl/hold_buffer.sv",
    "rtl/egress_scheduler.sv",
    "rtl/cache_ways.sv",
    "rtl/table_write_slot.sv",
    "rtl/lookup_engine.sv",
    "rtl/flush_entry.sv",
    "rtl/ordering_controller.sv",
    "rtl/control_parser.sv",
    "rtl/control_registers.sv",
    "rtl/control_output.sv",
    "rtl/control_unit.sv",
    "rtl/shortcut_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.43,
      "target_ns": 6.43
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shortcut_engine_tb",
    "files": [
      "tb/shortcut_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flush",
      "+test=overflow",
      "+test=backpressure",
      "+test=control",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=order",
      "+test=paths"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
