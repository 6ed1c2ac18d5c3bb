{
  "top": "cse",
  "files": [
    "rtl/cse_clock_gate.v", "rtl/cse_clock_mux.v", "rtl/cse_test_mux.v", "rtl/cse_sync.v", "rtl/cse_reset_sync.v",
    "rtl/cse_sram_256x64.v", "rtl/cse_sram_256x32.v", "rtl/cse_sram_256x34.v", "rtl/cse_sram_128x64.v",
    "rtl/cse_clkgen.v", "rtl/cse_scan_ports.v",
    "rtl/cse_ingress.v", "rtl/cse_sample_buffer.v", "rtl/cse_corr_lane.v", "rtl/cse_correlator.v", "rtl/cse_peak.v",
    "rtl/cse_cordic.v", "rtl/cse_twiddle.v", "rtl/cse_pbch_gold.v", "rtl/cse_pbch_divider.v", "rtl/cse_pbch_diff.v",
    "rtl/cse_estimator.v", "rtl/cse_transform.v", "rtl/cse_sss.v", "rtl/cse_pbch.v", "rtl/cse_llr_port.v",
    "rtl/cse_measure.v", "rtl/cse_scheduler.v", "rtl/cse_report_port.v", "rtl/cse_regs.v", "rtl/cse_ring_node.v",
    "rtl/cse.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cse_tb",
    "files": ["tb/cse_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=reset", "+test=admission", "+test=combine", "+test=redirect",
      "+test=fairness", "+test=ring_forward", "+test=test_mode", "+test=scheduling", "+test=admission_order",
      "+test=ring_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model/__init__.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cse_func.sdc"]},
  "goal": {"figure": "sustained_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211", "3GPP TS 38.212", "3GPP TS 38.213"]}
}
