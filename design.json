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
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "scc_tb",
    "files": ["tb/scc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/scc_ref.sv",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/scc/setup.tcl", "sdc": ["constraints/scc_func.sdc"]},
  "goal": {"figure": "bench_release_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
