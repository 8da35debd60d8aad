{
  "top": "eukelade",
  "files": [
    "build/patched/rtl/sync_2ff.sv",
    "build/patched/rtl/reset_sync.sv",
    "build/patched/rtl/reset_tree.sv",
    "build/patched/rtl/clock_gate.sv",
    "build/patched/rtl/sram_256x32.sv",
    "build/patched/rtl/lane_input.sv",
    "build/patched/rtl/lane_lookahead.sv",
    "build/patched/rtl/lane_loop.sv",
    "build/patched/rtl/lane_front.sv",
    "build/patched/rtl/gr_coder.sv",
    "build/patched/rtl/beat_packer.sv",
    "build/patched/rtl/beat_fifo.sv",
    "build/patched/rtl/lane_back.sv",
    "build/patched/rtl/lane.sv",
    "build/patched/rtl/merge.sv",
    "build/patched/rtl/ahb_regfile.sv",
    "build/patched/rtl/cfg_sync.sv",
    "build/patched/rtl/status_sync.sv",
    "build/patched/rtl/eukelade.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "eukelade_tb",
    "files": ["tb/eukelade_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stall +seed=2",
      "+test=endburst",
      "+test=bounds",
      "+test=longest",
      "+test=apply",
      "+test=tagerr",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=numbers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eukelade_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc", "constraints/func.sdc", "constraints/loop_balance.sdc"]},
  "goal": {"figure": "bench_cycles_per_ctu", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
