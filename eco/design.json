{
  "top": "cde",
  "files": [
    "build/eco/src/rtl/cde_pkg.sv",
    "build/eco/src/rtl/cde_clock_gate.sv",
    "build/eco/src/rtl/cde_sync.sv",
    "build/eco/src/rtl/cde_rst_sync.sv",
    "build/eco/src/rtl/cde_sram_cap.sv",
    "build/eco/src/rtl/cde_sram_bank.sv",
    "build/eco/src/rtl/cde_sram_pilot.sv",
    "build/eco/src/rtl/cde_capture.sv",
    "build/eco/src/rtl/cde_strip.sv",
    "build/eco/src/rtl/cde_bcast.sv",
    "build/eco/src/rtl/cde_lane.sv",
    "build/eco/src/rtl/cde_peak.sv",
    "build/eco/src/rtl/cde_result.sv",
    "build/eco/src/rtl/cde_seq.sv",
    "build/eco/src/rtl/cde_ring.sv",
    "build/eco/src/rtl/cde.sv"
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
      "+test=cases +case=saturate +case2=ties_eq",
      "+test=cases +case=lastbins_eq +case2=cddgd",
      "+test=cases +case=bounds +gaps=30 +ready=random +case2=peaks_eq",
      "+test=cases +case=lanes +case2=alias_eq",
      "+test=stall +case=peaks_eq",
      "+test=busy +case=workload",
      "+test=core_reset +case=bounds",
      "+test=ring_reset +case=workload",
      "+test=handover +case=workload",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/cde_model.py",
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
