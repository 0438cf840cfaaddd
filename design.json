{
  "top": "scca_top",
  "files": [
    "rtl/scca_sync.sv",
    "rtl/scca_clock_gate.sv",
    "rtl/scca_cdc_handshake.sv",
    "rtl/scca_sram_clock_gate.sv",
    "rtl/scca_sram.sv",
    "rtl/scca_tone_in.sv",
    "rtl/scca_mac_lane.sv",
    "rtl/scca_bank_ctrl.sv",
    "rtl/scca_detector_cmul.sv",
    "rtl/scca_detector_test.sv",
    "rtl/scca_detector.sv",
    "rtl/scca_color.sv",
    "rtl/scca_decision.sv",
    "rtl/scca_axi_regs.sv",
    "rtl/scca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666},
    {"port": "axi_aclk", "period_ns": 1.332, "target_ns": 1.332}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scca_tb",
    "files": ["tb/scca_tb_pkg.sv", "tb/scca_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=backpressure +seed=2",
      "+test=windows +seed=3",
      "+test=groups +seed=4",
      "+test=obss +seed=5",
      "+test=regs +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=both_reset +seed=9",
      "+test=detector +seed=10",
      "+test=port_cases +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scca_model.py",
  "macros": [{"name": "fakeram_256x128", "model": "model/fakeram_256x128.sv"}],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/scca_func.sdc"]},
  "goal": {"figure": "bench_mtones_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
