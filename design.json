{
  "top": "eqf_top",
  "files": [
    "rtl/eqf_clock_gate.sv",
    "rtl/eqf_sync.sv",
    "rtl/eqf_reset_sync.sv",
    "rtl/eqf_sram_256x64.sv",
    "rtl/eqf_pixel_in.sv",
    "rtl/eqf_line_buffer.sv",
    "rtl/eqf_window.sv",
    "rtl/eqf_corr_array.sv",
    "rtl/eqf_accumulators.sv",
    "rtl/eqf_swath_update.sv",
    "rtl/eqf_fp_fma.sv",
    "rtl/eqf_fp_divsqrt.sv",
    "rtl/eqf_solver.sv",
    "rtl/eqf_coef_out.sv",
    "rtl/eqf_cdc.sv",
    "rtl/eqf_ahb_regs.sv",
    "rtl/eqf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eqf_tb",
    "files": ["tb/eqf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=fault",
      "+test=framing",
      "+test=config",
      "+test=cdc",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sweep +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eqf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/eqf_func.sdc", "constraints/eqf_shift.sdc"]},
  "goal": {"figure": "bench_pixel_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
