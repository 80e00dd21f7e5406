{
  "top": "scu",
  "files": [
    "rtl/scu_sync.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram_256x64.sv",
    "rtl/scu_sram_256x256.sv",
    "rtl/scu_chain.sv",
    "rtl/scu_loader.sv",
    "rtl/scu_ctrl.sv",
    "rtl/scu_ahb.sv",
    "rtl/scu_group.sv",
    "rtl/scu_gather.sv",
    "rtl/scu_wbuf.sv",
    "rtl/scu_mac.sv",
    "rtl/scu_slice.sv",
    "rtl/scu_scatter.sv",
    "rtl/scu_requant_lane.sv",
    "rtl/scu_requant.sv",
    "rtl/scu_engine.sv",
    "rtl/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_activity.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=chan8_16,chan24_32 +seed=1",
      "+test=relu_cases,relu_registers,relu_reset +seed=2",
      "+test=largest +seed=3",
      "+test=errors +seed=4",
      "+test=config_scatter +seed=5",
      "+test=registers +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_access +seed=8",
      "+test=reset_completion +seed=9",
      "+test=reset_stream,reset_twice +seed=10",
      "+test=close_completions,group_edge +seed=11",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
