{
  "top": "rte_core",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_sync.sv",
    "rtl/rte_reset_sync.sv",
    "rtl/rte_sram_256x64.sv",
    "rtl/rte_sram_256x34.sv",
    "rtl/rte_scene*.sv",
    "rtl/rte_channel*.sv",
    "rtl/rte_top_*.sv",
    "rtl/rte_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rte_core_tb",
    "files": [
      "rtl/sim/fakeram_256x64.v",
      "rtl/sim/fakeram7_256x34.v",
      "rtl/sim/ICGx1_ASAP7_75t_R.v",
      "tb/rte_tb_pkg.sv",
      "tb/rte_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=near_delays",
      "+test=scene_count",
      "+test=amplitude",
      "+test=delay_limits",
      "+test=input_gaps",
      "+test=core_reset",
      "+test=reset_pulses",
      "+test=apb_reset",
      "+test=test_mode +period_ns=10",
      "+test=collisions",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rte_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/sim/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x34",
      "model": "rtl/sim/fakeram7_256x34.v"
    },
    {
      "name": "rte_scene"
    },
    {
      "name": "rte_channel"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rte_core_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
