{
  "top": "cre_top",
  "files": [
    "build/metal/src/rtl/cre_sync.sv",
    "build/metal/src/rtl/cre_reset_sync.sv",
    "build/metal/src/rtl/cre_clock_gate.sv",
    "build/metal/src/rtl/cre_sram_128x64.sv",
    "build/metal/src/rtl/cre_scale_lane.sv",
    "build/metal/src/rtl/cre_accum_lane.sv",
    "build/metal/src/rtl/cre_rx.sv",
    "build/metal/src/rtl/cre_tracker.sv",
    "build/metal/src/rtl/cre_window.sv",
    "build/metal/src/rtl/cre_retire.sv",
    "build/metal/src/rtl/cre_stats.sv",
    "build/metal/src/rtl/cre_cdc.sv",
    "build/metal/src/rtl/cre_ahb_regs.sv",
    "build/metal/src/rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "cre_tb",
    "files": [
      "build/metal/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "defines": {
      "CASE_DIR": "\"build/metal/src/tests/cases/\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=workload",
      "+test=uncontended",
      "+test=top1",
      "+test=fpedge",
      "+test=errors",
      "+test=registers",
      "+test=ordering",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=retire_stalls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/cre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
