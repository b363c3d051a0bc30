{
  "top": "bfc",
  "files": [
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_csa.sv",
    "rtl/bfc_booth_rows.sv",
    "rtl/bfc_cmul.sv",
    "rtl/bfc_round.sv",
    "rtl/bfc_gain_mul.sv",
    "rtl/bfc_lane.sv",
    "rtl/bfc_output.sv",
    "rtl/bfc_merge.sv",
    "rtl/bfc_sram_request.sv",
    "rtl/bfc_sram_128x64.sv",
    "rtl/bfc_sram_256x64.sv",
    "rtl/bfc_sram_256x32.sv",
    "rtl/bfc_collector.sv",
    "rtl/bfc_ctrl.sv",
    "rtl/bfc_cfg.sv",
    "rtl/bfc_weights.sv",
    "rtl/bfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfc_tb",
    "files": [
      "tb/bfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_beam",
      "+test=swap",
      "+test=reset",
      "+test=slip",
      "+test=realign",
      "+test=errors",
      "+test=merge_update",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bfc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 9
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
