{
  "top": "scc",
  "files": [
    "rtl/scc_sync.sv",
    "rtl/scc_clock_gate.sv",
    "rtl/scc_tag_ram.sv",
    "rtl/scc_state_ram.sv",
    "rtl/scc_tag_way.sv",
    "rtl/scc_lookup.sv",
    "rtl/scc_walker.sv",
    "rtl/scc_tracker.sv",
    "rtl/scc_wb_data.sv",
    "rtl/scc_fence.sv",
    "rtl/scc_regs.sv",
    "rtl/scc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scc_tb",
    "files": [
      "tb/scc_tb_pkg.sv",
      "tb/scc_ref.sv",
      "tb/bank_model.sv",
      "tb/fabric_model.sv",
      "tb/scc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1 +ecc=5",
      "+test=random +seed=2 +pool_sets=3 +pool_tags=12 +issue=100 +aw_waits_for_w",
      "+test=random +seed=3 +latency=400 +jitter=200 +stall=20",
      "+test=random +seed=4 +pool_sets=16 +pool_tags=10 +issue=50 +ecc=2",
      "+test=evictions",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=registers",
      "+test=workload",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/scc_ref.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scc/setup.tcl",
    "sdc": [
      "constraints/scc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
