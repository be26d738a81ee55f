{
  "top": "sundowner_amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_reset_sync.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sram_2clk_64x64.sv",
    "rtl/amo_sram_1p_64x256.sv",
    "rtl/amo_link_rx.sv",
    "rtl/amo_ingress_queue.sv",
    "rtl/amo_dispatch.sv",
    "rtl/amo_tracker.sv",
    "rtl/amo_issue.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_line_buffer.sv",
    "rtl/amo_fabric.sv",
    "rtl/amo_completion.sv",
    "rtl/amo_cpl_queue.sv",
    "rtl/amo_link_tx.sv",
    "rtl/amo_ring.sv",
    "rtl/amo_clock_ctrl.sv",
    "rtl/sundowner_amo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "link_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sundowner_amo_tb",
    "files": [
      "tb/amo_ref_model.sv",
      "tb/amo_tl_model.sv",
      "tb/amo_fabric_model.sv",
      "tb/amo_ring_master.sv",
      "tb/sundowner_amo_tb.sv"
    ],
    "inc": ["tb", "tests/cases"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=same_line",
      "+test=snoop",
      "+test=fabric_stress +seed=1",
      "+test=fabric_stress +seed=2 +lines=6",
      "+test=ring",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=cex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/amo_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/sundowner_amo/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_owned_cycles_per_request", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
