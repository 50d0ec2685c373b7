{
  "top": "cfe",
  "files": [
    "rtl/cfe_clock_gate.sv",
    "rtl/cfe_sync.sv",
    "rtl/cfe_reset_sync.sv",
    "rtl/cfe_sram_256x48.sv",
    "rtl/cfe_sram_256x64.sv",
    "rtl/cfe_sram_64x64.sv",
    "rtl/cfe_sine_table.sv",
    "rtl/cfe_phasor.sv",
    "rtl/cfe_rotate.sv",
    "rtl/cfe_host_if.sv",
    "rtl/cfe_regs.sv",
    "rtl/cfe_mbist.sv",
    "rtl/cfe_rx_write.sv",
    "rtl/cfe_burst_mem.sv",
    "rtl/cfe_seq.sv",
    "rtl/cfe_lane.sv",
    "rtl/cfe_search.sv",
    "rtl/cfe_cov.sv",
    "rtl/cfe_solver_mul.sv",
    "rtl/cfe_solver_mac.sv",
    "rtl/cfe_solver_root.sv",
    "rtl/cfe_solver_seq.sv",
    "rtl/cfe_solver.sv",
    "rtl/cfe_reest.sv",
    "rtl/cfe_whiten.sv",
    "rtl/cfe_white_mem.sv",
    "rtl/cfe_eq_port.sv",
    "rtl/cfe_interleave.sv",
    "rtl/cfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.326, "target_ns": 7.326},
    {"port": "host_clk", "period_ns": 38.462, "target_ns": 38.462}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfe_tb",
    "files": ["tb/cfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=decisions", "+test=watchdog", "+test=pages",
                 "+test=bist", "+test=resets", "+test=overrun", "+test=order",
                 "+test=cases"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
