{
  "top": "cpmd",
  "files": [
    "rtl/cpmd_reset_sync.sv",
    "rtl/cpmd_clock_gate.sv",
    "rtl/cpmd_sram_256x32.sv",
    "rtl/cpmd_sram_512x32.sv",
    "rtl/cpmd_axil_regs.sv",
    "rtl/cpmd_input.sv",
    "rtl/cpmd_scaler.sv",
    "rtl/cpmd_mf_lane.sv",
    "rtl/cpmd_mf_bank.sv",
    "rtl/cpmd_bmu.sv",
    "rtl/cpmd_fwd.sv",
    "rtl/cpmd_bwd_train.sv",
    "rtl/cpmd_bwd_out.sv",
    "rtl/cpmd_llr_out.sv",
    "rtl/cpmd_ctrl.sv",
    "rtl/cpmd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axil_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpmd_tb",
    "files": [
      "tb/cpmd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=short_windows",
      "+test=registers",
      "+test=index",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=reset_min",
      "+test=busy",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpmd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpmd_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
