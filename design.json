{
  "top": "cde",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_sync.sv",
    "rtl/cde_rst_sync.sv",
    "rtl/cde_sram_cap.sv",
    "rtl/cde_sram_bank.sv",
    "rtl/cde_sram_pilot.sv",
    "rtl/cde_capture.sv",
    "rtl/cde_strip.sv",
    "rtl/cde_bcast.sv",
    "rtl/cde_lane.sv",
    "rtl/cde_peak.sv",
    "rtl/cde_result.sv",
    "rtl/cde_seq.sv",
    "rtl/cde_revision.sv",
    "rtl/cde_ring.sv",
    "rtl/cde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cases +case=lag2 +case2=lag16",
      "+test=cases +case=saturate +case2=ties",
      "+test=cases +case=lastbins +case2=cddgd",
      "+test=cases +case=bounds +gaps=30 +ready=random +case2=peaks",
      "+test=cases +case=lanes +case2=alias",
      "+test=stall +case=peaks",
      "+test=busy +case=workload",
      "+test=core_reset +case=bounds",
      "+test=ring_reset +case=workload",
      "+test=handover +case=workload",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cde_func.sdc"
    ]
  },
  "goal": {
    "figure": "cd_sweep_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
