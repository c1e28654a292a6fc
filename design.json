{
  "top": "saloum_det",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/smp_in.sv",
    "rtl/mf_bank.sv",
    "rtl/align_buf.sv",
    "rtl/align_ctrl.sv",
    "rtl/est_rx.sv",
    "rtl/coef_unit.sv",
    "rtl/bm_unit.sv",
    "rtl/acs_array.sv",
    "rtl/surv_mem.sv",
    "rtl/st_decode.sv",
    "rtl/csr_front.sv",
    "rtl/csr_regs.sv",
    "rtl/saloum_det.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.1428, "target_ns": 7.1428},
    {"port": "clk_csr", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": false}],
  "bench": {
    "top": "saloum_det_tb",
    "files": ["tb/saloum_det_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=est_late",
      "+test=overrun",
      "+test=core_reset_frame",
      "+test=core_reset_packet",
      "+test=mistag",
      "+test=drain",
      "+test=topcode",
      "+test=regs",
      "+test=csr_reset",
      "+test=core_reset_read"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/saloum_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/saloum_det.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
