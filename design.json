{
  "top": "pimc",
  "files": [
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_1p.sv",
    "rtl/pimc_sram_2p.sv",
    "rtl/pimc_host.sv",
    "rtl/pimc_tx_in.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_sched.sv",
    "rtl/pimc_hist.sv",
    "rtl/pimc_coef.sv",
    "rtl/pimc_lane.sv",
    "rtl/pimc_fir.sv",
    "rtl/pimc_rx.sv",
    "rtl/pimc_corr.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "host_clk", "period_ns": 16.276, "target_ns": 16.276}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pimc_tb",
    "files": ["tb/pimc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=stalls_a +seed=1", "+test=stalls_b +seed=2",
                 "+test=stall_offsets", "+test=core_reset", "+test=host_reset", "+test=rx_faults",
                 "+test=commit", "+test=saturation", "+test=config", "+test=axi"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pimc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
