{
  "top": "navelwort_chip",
  "files": [
    "rtl/acs_unit.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_request.sv",
    "rtl/channel_capture.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/extrinsic_xbar.sv",
    "rtl/interleaver_agu.sv",
    "rtl/iteration_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/navelwort_chip.sv",
    "rtl/navelwort_core.sv",
    "rtl/output_formatter.sv",
    "rtl/reliability_pipe.sv",
    "rtl/reset_sync.sv",
    "rtl/siso_engine.sv",
    "rtl/spi_target.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_2ff.sv",
    "rtl/tck_clock.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "ch_clk", "period_ns": 34.72, "target_ns": 34.72},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "navelwort_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/frame_source.sv",
      "tb/navelwort_tb.sv",
      "tb/output_monitor.sv",
      "tb/spi_master.sv",
      "tb/tap_driver.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=spi",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +sram_fault_2p_256x32=port_a_bit5 +sram_fault_2p_512x32=port_b_bit17",
      "+test=bist_end +sram_fault_1p_512x64=port_a_bit40",
      "+test=badinput",
      "+test=iterations",
      "+test=bist_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sccc.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
