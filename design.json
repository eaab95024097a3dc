{
  "top": "catmint_fru",
  "files": [
    "rtl/fru_pkg.sv",
    "rtl/fru_sync.sv",
    "rtl/fru_reset_sync.sv",
    "rtl/fru_clock_gate.sv",
    "rtl/fru_sram_64x256.sv",
    "rtl/fru_sram_256x256.sv",
    "rtl/fru_sram_256x128.sv",
    "rtl/fru_ingress.sv",
    "rtl/fru_hash.sv",
    "rtl/fru_holes.sv",
    "rtl/fru_context.sv",
    "rtl/fru_page_table.sv",
    "rtl/fru_buffer.sv",
    "rtl/fru_drain.sv",
    "rtl/fru_timer.sv",
    "rtl/fru_ring.sv",
    "rtl/fru_regs.sv",
    "rtl/catmint_fru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "catmint_fru_tb",
    "files": ["tb/catmint_fru_bench_pkg.sv", "tb/catmint_fru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=overlap",
      "+test=errors",
      "+test=expiry",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=review",
      "+test=bank_conflict"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fru_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/catmint_fru.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
