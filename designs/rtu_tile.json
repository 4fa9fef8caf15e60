{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_fadd.sv",
    "rtl/rtu_fmul.sv",
    "rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "doilyn_rtu_tb",
    "files": [
      "rtl/rtu_pkg.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_sram_256x256.sv",
      "rtl/rtu_sram_256x128.sv",
      "rtl/rtu_sram_256x64.sv",
      "rtl/rtu_node_store.sv",
      "rtl/rtu_triangle_store.sv",
      "rtl/rtu_fill.sv",
      "rtl/rtu_grant.sv",
      "rtl/rtu_broadcast.sv",
      "rtl/rtu_collect.sv",
      "rtl/rtu_axi.sv",
      "rtl/rtu_sort.sv",
      "rtl/rtu_counters.sv",
      "rtl/doilyn_rtu.sv",
      "tb/doilyn_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=corners",
      "+test=grazing",
      "+test=fill_traffic",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_pulse",
      "+test=res_ready_low",
      "+test=slot",
      "+test=axi",
      "+test=spacing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_tile/config.mk",
    "sdc": [
      "constraints/rtu_tile.func.sdc"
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
