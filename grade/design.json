{
  "top": "catmint_fru",
  "files": [
    "build/eco1/rtl/fru_pkg.sv",
    "build/eco1/rtl/fru_sync.sv",
    "build/eco1/rtl/fru_reset_sync.sv",
    "build/eco1/rtl/fru_clock_gate.sv",
    "build/eco1/rtl/fru_sram_64x256.sv",
    "build/eco1/rtl/fru_sram_256x256.sv",
    "build/eco1/rtl/fru_sram_256x128.sv",
    "build/eco1/rtl/fru_ingress.sv",
    "build/eco1/rtl/fru_hash.sv",
    "build/eco1/rtl/fru_holes.sv",
    "build/eco1/rtl/fru_context.sv",
    "build/eco1/rtl/fru_page_table.sv",
    "build/eco1/rtl/fru_buffer.sv",
    "build/eco1/rtl/fru_drain.sv",
    "build/eco1/rtl/fru_timer.sv",
    "build/eco1/rtl/fru_ring.sv",
    "build/eco1/rtl/fru_regs.sv",
    "build/eco1/rtl/catmint_fru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "catmint_fru_tb",
    "files": [
      "build/eco1/tb/catmint_fru_bench_pkg.sv",
      "build/eco1/tb/catmint_fru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=order +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=overlap +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=errors +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=expiry +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=backpressure +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=ring +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=reset_core +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=reset_ring +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=reset_both +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=review +case_root=build/eco1/tests/cases +ring_period_ns=8.038",
      "+test=bank_conflict +case_root=build/eco1/tests/cases +ring_period_ns=8.038"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/model/fru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1ghz.mk",
    "sdc": [
      "constraints/catmint_fru_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
