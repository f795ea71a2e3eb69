{
  "top": "shortcut_engine",
  "files": [
    "build/eco/src/rtl/sce_pkg.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_1p_256x64.sv",
    "build/eco/src/rtl/sram_1p_256x48.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/crc16_hash.sv",
    "build/eco/src/rtl/mac_ingress.sv",
    "build/eco/src/rtl/frame_dispatcher.sv",
    "build/eco/src/rtl/header_processor.sv",
    "build/eco/src/rtl/hold_bank.sv",
    "build/eco/src/rtl/hold_buffer.sv",
    "build/eco/src/rtl/egress_scheduler.sv",
    "build/eco/src/rtl/cache_ways.sv",
    "build/eco/src/rtl/table_write_slot.sv",
    "build/eco/src/rtl/lookup_engine.sv",
    "build/eco/src/rtl/flush_entry.sv",
    "build/eco/src/rtl/ordering_controller.sv",
    "build/eco/src/rtl/control_parser.sv",
    "build/eco/src/rtl/control_registers.sv",
    "build/eco/src/rtl/control_output.sv",
    "build/eco/src/rtl/control_unit.sv",
    "build/eco/src/rtl/shortcut_engine.sv"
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
      "build/eco/src/tb/shortcut_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=flush +cases=build/eco/src/tests/cases",
      "+test=overflow +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=control +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco/src/tests/cases",
      "+test=order +cases=build/eco/src/tests/cases",
      "+test=paths +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/reference_model.py",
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
