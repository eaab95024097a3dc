{
  "top": "catmint_fru",
  "files": [
    "build/rev2/rtl/fru_pkg.sv",
    "build/rev2/rtl/fru_sync.sv",
    "build/rev2/rtl/fru_reset_sync.sv",
    "build/rev2/rtl/fru_clock_gate.sv",
    "build/rev2/rtl/fru_sram_64x256.sv",
    "build/rev2/rtl/fru_sram_256x256.sv",
    "build/rev2/rtl/fru_sram_256x128.sv",
    "build/rev2/rtl/fru_ingress.sv",
    "build/rev2/rtl/fru_hash.sv",
    "build/rev2/rtl/fru_holes.sv",
    "build/rev2/rtl/fru_context.sv",
    "build/rev2/rtl/fru_page_table.sv",
    "build/rev2/rtl/fru_buffer.sv",
    "build/rev2/rtl/fru_drain.sv",
    "build/rev2/rtl/fru_timer.sv",
    "build/rev2/rtl/fru_ring.sv",
    "build/rev2/rtl/fru_regs.sv",
    "build/rev2/rtl/catmint_fru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/rev2/tb/catmint_fru_bench_pkg.sv",
      "build/rev2/tb/catmint_fru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_root=build/rev2/tests/cases",
      "+test=overlap +cases=overlap,eco_overlap,order,errors +case_root=build/rev2/tests/cases",
      "+test=expiry +case_root=build/rev2/tests/cases",
      "+test=backpressure +case_root=build/rev2/tests/cases",
      "+test=ring +case_root=build/rev2/tests/cases",
      "+test=reset_core +case_root=build/rev2/tests/cases",
      "+test=reset_ring +case_root=build/rev2/tests/cases",
      "+test=reset_both +case_root=build/rev2/tests/cases",
      "+test=review +case_root=build/rev2/tests/cases",
      "+test=bank_conflict +case_root=build/rev2/tests/cases",
      "+test=record_train +case_root=build/rev2/tests/cases",
      "+test=workload +cases=workload_pairs,workload_full64,workload_close16,workload_close16_small,workload_full64_seeds,workload_mix_orders,workload_56_64,workload_mix_starts,workload_56_first,workload_even_first +case_root=build/rev2/tests/cases +max_cycles=700000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev2/model/fru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/catmint_fru.func.sdc"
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
