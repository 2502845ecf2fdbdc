{
  "top": "rxw",
  "files": [
    "build/eco/trial/src/rtl/rxw.v",
    "build/eco/trial/src/rtl/rxw_booth_multiply.v",
    "build/eco/trial/src/rtl/rxw_compensator.v",
    "build/eco/trial/src/rtl/rxw_csr.v",
    "build/eco/trial/src/rtl/rxw_detector.v",
    "build/eco/trial/src/rtl/rxw_fold.v",
    "build/eco/trial/src/rtl/rxw_forward.v",
    "build/eco/trial/src/rtl/rxw_ingress.v",
    "build/eco/trial/src/rtl/rxw_issue.v",
    "build/eco/trial/src/rtl/rxw_ring_reader.v",
    "build/eco/trial/src/rtl/rxw_symbol_buffer.v",
    "build/eco/trial/src/rtl/rxw_window.v",
    "build/eco/trial/src/rtl/rxw_window_stream.v",
    "build/eco/trial/src/rtl/rxw_clock_gate.v",
    "build/eco/trial/src/rtl/rxw_metal_revision.v",
    "build/eco/trial/src/rtl/rxw_sync.v",
    "build/eco/trial/src/rtl/rxw_reset_sync.v",
    "build/eco/trial/src/rtl/rxw_sram_256x128.v",
    "build/eco/trial/src/rtl/rxw_sram_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxw_tb",
    "files": [
      "build/final/src/tb/rxw_tb_pkg.sv",
      "build/final/src/tb/rxw_tb_sb_pkg.sv",
      "build/final/src/tb/rxw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ramps",
      "+test=compensator",
      "+test=detector",
      "+test=detector_corners",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=protocol",
      "+test=scaling"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "models/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/rxw_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
