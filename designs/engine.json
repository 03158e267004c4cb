{
  "top": "bc_engine",
  "files": [
    "rtl/bc_pkg.sv",
    "rtl/common/bc_clock_gate.sv",
    "rtl/common/bc_reg_slice.sv",
    "rtl/common/bc_reset_sync.sv",
    "rtl/common/bc_sram_128x64.sv",
    "rtl/common/bc_sram_256x128.sv",
    "rtl/common/bc_sram_256x32.sv",
    "rtl/common/bc_sram_256x64.sv",
    "rtl/engine/bc_child_order.sv",
    "rtl/engine/bc_engine.sv",
    "rtl/engine/bc_extend.sv",
    "rtl/engine/bc_frac_mul.sv",
    "rtl/engine/bc_frac_mul_add.sv",
    "rtl/engine/bc_frac_recode.sv",
    "rtl/engine/bc_lag_signal.sv",
    "rtl/engine/bc_metric.sv",
    "rtl/engine/bc_path_queue.sv",
    "rtl/engine/bc_phasing_narrow.sv",
    "rtl/engine/bc_phasing_wide.sv",
    "rtl/engine/bc_result_buffer.sv",
    "rtl/engine/bc_search_ctrl.sv",
    "rtl/engine/bc_well_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/bc_tb_pkg.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=dr1",
      "+test=edge",
      "+test=digits",
      "+test=short +seed=7",
      "+test=backpressure +seed=3",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=noise_free"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_well_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
