{
  "top": "eqf_top",
  "files": [
    "build/ram128/src/rtl/eqf_clock_gate.sv",
    "build/ram128/src/rtl/eqf_sync.sv",
    "build/ram128/src/rtl/eqf_reset_sync.sv",
    "build/ram128/src/rtl/eqf_r128_sram_256x128.sv",
    "build/ram128/src/rtl/eqf_pixel_in.sv",
    "build/ram128/src/rtl/eqf_r128_line_buffer.sv",
    "build/ram128/src/rtl/eqf_window.sv",
    "build/ram128/src/rtl/eqf_corr_array.sv",
    "build/ram128/src/rtl/eqf_accumulators.sv",
    "build/ram128/src/rtl/eqf_swath_update.sv",
    "build/ram128/src/rtl/eqf_fp_fma.sv",
    "build/ram128/src/rtl/eqf_fp_divsqrt.sv",
    "build/ram128/src/rtl/eqf_solver.sv",
    "build/ram128/src/rtl/eqf_coef_out.sv",
    "build/ram128/src/rtl/eqf_cdc.sv",
    "build/ram128/src/rtl/eqf_ahb_regs.sv",
    "build/ram128/src/rtl/eqf_top.sv"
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
    "files": ["build/ram128/src/tb/eqf_tb.sv"],
    "inc": [],
    "data": ["build/ram128/src/tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload +cases=build/ram128/src/tests/cases/",
      "+test=gaps +seed=1 +cases=build/ram128/src/tests/cases/",
      "+test=gaps +seed=2 +cases=build/ram128/src/tests/cases/",
      "+test=fault +cases=build/ram128/src/tests/cases/",
      "+test=framing +cases=build/ram128/src/tests/cases/",
      "+test=config +cases=build/ram128/src/tests/cases/",
      "+test=cdc +cases=build/ram128/src/tests/cases/",
      "+test=ahb +cases=build/ram128/src/tests/cases/",
      "+test=reset_core +cases=build/ram128/src/tests/cases/",
      "+test=reset_fabric +cases=build/ram128/src/tests/cases/",
      "+test=reset_sweep +verilator+rand+reset+2 +cases=build/ram128/src/tests/cases/",
      "+test=clear_chain +cases=build/ram128/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eqf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/eqf_ram128_func.sdc", "constraints/eqf_ram128_shift.sdc"]},
  "goal": {"figure": "bench_pixel_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
