{
  "top": "eqf_top",
  "files": [
    "build/fast/src/rtl/eqf_clock_gate.sv",
    "build/fast/src/rtl/eqf_sync.sv",
    "build/fast/src/rtl/eqf_reset_sync.sv",
    "build/fast/src/rtl/eqf_sram_256x64.sv",
    "build/fast/src/rtl/eqf_pixel_in.sv",
    "build/fast/src/rtl/eqf_line_buffer.sv",
    "build/fast/src/rtl/eqf_window.sv",
    "build/fast/src/rtl/eqf_corr_array.sv",
    "build/fast/src/rtl/eqf_accumulators.sv",
    "build/fast/src/rtl/eqf_swath_update.sv",
    "build/fast/src/rtl/eqf_fp_fma.sv",
    "build/fast/src/rtl/eqf_fp_divsqrt.sv",
    "build/fast/src/rtl/eqf_solver.sv",
    "build/fast/src/rtl/eqf_coef_out.sv",
    "build/fast/src/rtl/eqf_cdc.sv",
    "build/fast/src/rtl/eqf_ahb_regs.sv",
    "build/fast/src/rtl/eqf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eqf_tb",
    "files": ["build/fast/src/tb/eqf_tb.sv"],
    "inc": [],
    "data": ["build/fast/src/tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload +cases=build/fast/src/tests/cases/",
      "+test=gaps +seed=1 +cases=build/fast/src/tests/cases/",
      "+test=gaps +seed=2 +cases=build/fast/src/tests/cases/",
      "+test=fault +cases=build/fast/src/tests/cases/",
      "+test=framing +cases=build/fast/src/tests/cases/",
      "+test=config +cases=build/fast/src/tests/cases/",
      "+test=cdc +cases=build/fast/src/tests/cases/",
      "+test=ahb +cases=build/fast/src/tests/cases/",
      "+test=reset_core +cases=build/fast/src/tests/cases/",
      "+test=reset_fabric +cases=build/fast/src/tests/cases/",
      "+test=reset_sweep +verilator+rand+reset+2 +cases=build/fast/src/tests/cases/",
      "+test=clear_chain +cases=build/fast/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eqf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/eqf_fast_func.sdc", "constraints/eqf_fast_shift.sdc"]},
  "goal": {"figure": "bench_pixel_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
