{
  "top": "doilyn_rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_fadd.sv",
    "rtl/rtu_fmul.sv",
    "rtl/rtu_tile.sv",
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
    "rtl/doilyn_rtu.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doilyn_rtu_tb",
    "files": [
      "tb/doilyn_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/doilyn_rtu/config.mk",
    "sdc": [
      "constraints/doilyn_rtu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
