{
  "top": "bedstraw_pde",
  "files": [
    "rtl/bpde_coeff_pkg.sv",
    "rtl/bpde_clock_gate.sv",
    "rtl/bpde_sync.sv",
    "rtl/bpde_reset_sync.sv",
    "rtl/bpde_sram_256x64.sv",
    "rtl/bpde_in_port.sv",
    "rtl/bpde_cfg.sv",
    "rtl/bpde_coherency.sv",
    "rtl/bpde_window_slice.sv",
    "rtl/bpde_deorient.sv",
    "rtl/bpde_div_r16.sv",
    "rtl/bpde_solver.sv",
    "rtl/bpde_result_fifo.sv",
    "rtl/bpde_out_port.sv",
    "rtl/bedstraw_pde.sv"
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
      "tb/bedstraw_pde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_fmt",
      "+test=reset_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpde_model.py",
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
