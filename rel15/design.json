{
  "top": "aru",
  "files": [
    "build/rel15/src/rtl/aru_pkg.sv",
    "build/rel15/src/rtl/aru.sv",
    "build/rel15/src/rtl/aru_ahb_regs.sv",
    "build/rel15/src/rtl/aru_bank_sched.sv",
    "build/rel15/src/rtl/aru_cdc.sv",
    "build/rel15/src/rtl/aru_clock_gate.sv",
    "build/rel15/src/rtl/aru_egress.sv",
    "build/rel15/src/rtl/aru_exp2_table.sv",
    "build/rel15/src/rtl/aru_ingress.sv",
    "build/rel15/src/rtl/aru_lane.sv",
    "build/rel15/src/rtl/aru_read_rotator.sv",
    "build/rel15/src/rtl/aru_recip_seed.sv",
    "build/rel15/src/rtl/aru_reset_sync.sv",
    "build/rel15/src/rtl/aru_scalar.sv",
    "build/rel15/src/rtl/aru_scoreboard.sv",
    "build/rel15/src/rtl/aru_sram_128x64.sv",
    "build/rel15/src/rtl/aru_sram_256x64.sv",
    "build/rel15/src/rtl/aru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aru_tb",
    "files": [
      "build/rel15/src/tb/aru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=shuffle",
      "+test=corner +then=fab_values",
      "+test=numeric",
      "+test=backpressure",
      "+test=errors",
      "+test=window +then=enable",
      "+test=core_reset +then=base_hold",
      "+test=fab_reset +then=fab_first",
      "+test=protocol",
      "+test=ahb",
      "+test=workload",
      "+test=error_info +then=multiple"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/rel15/src/model/aru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aru_1125_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_head_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
