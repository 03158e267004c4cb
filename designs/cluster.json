{
  "top": "bc_cluster",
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
    "rtl/engine/bc_well_loader.sv",
    "rtl/cluster/bc_axil_regs.sv",
    "rtl/cluster/bc_call_arbiter.sv",
    "rtl/cluster/bc_cluster.sv",
    "rtl/cluster/bc_dispatcher.sv",
    "rtl/cluster/bc_event_counters.sv",
    "rtl/cluster/bc_link_slice.sv",
    "rtl/cluster/bc_merger.sv",
    "rtl/cluster/bc_reset_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axil_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/bc_tb_pkg.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=regs +seed=4",
      "+test=params",
      "+test=counters +seed=5",
      "+test=malformed",
      "+test=corners +seed=8",
      "+test=backpressure +seed=6",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+22",
      "+test=sustained"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "bc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
