{
  "top": "bedstraw_pde",
  "files": [
    "build/eco/src/rtl/bpde_coeff_pkg.sv",
    "build/eco/src/rtl/bpde_clock_gate.sv",
    "build/eco/src/rtl/bpde_sync.sv",
    "build/eco/src/rtl/bpde_reset_sync.sv",
    "build/eco/src/rtl/bpde_sram_256x64.sv",
    "build/eco/src/rtl/bpde_in_port.sv",
    "build/eco/src/rtl/bpde_cfg.sv",
    "build/eco/src/rtl/bpde_coherency.sv",
    "build/eco/src/rtl/bpde_window_slice.sv",
    "build/eco/src/rtl/bpde_deorient.sv",
    "build/eco/src/rtl/bpde_div_r16.sv",
    "build/eco/src/rtl/bpde_solver.sv",
    "build/eco/src/rtl/bpde_result_fifo.sv",
    "build/eco/src/rtl/bpde_out_port.sv",
    "build/eco/src/rtl/bedstraw_pde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.04,
      "target_ns": 7.04
    },
    {
      "port": "clk_fmt",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bedstraw_pde_tb",
    "files": [
      "build/eco/src/tb/bedstraw_pde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/eco"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=tiles",
      "+test=bright",
      "+test=random",
      "+test=branch_shift",
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_fmt",
      "+test=reset_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bpde_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bedstraw_pde_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
