{
  "top": "pyr_top",
  "files": [
    "rtl/pyr_coef_pkg.sv",
    "rtl/pyr_sync.sv",
    "rtl/pyr_reset_sync.sv",
    "rtl/pyr_clock_gate.sv",
    "rtl/pyr_sram_2p512x32.sv",
    "rtl/pyr_input_writer.sv",
    "rtl/pyr_line_buffer.sv",
    "rtl/pyr_row_arbiter.sv",
    "rtl/pyr_vertical_filter.sv",
    "rtl/pyr_horizontal_lane.sv",
    "rtl/pyr_write_back.sv",
    "rtl/pyr_output_packer.sv",
    "rtl/pyr_engine.sv",
    "rtl/pyr_apb_regs.sv",
    "rtl/pyr_core_regs.sv",
    "rtl/pyr_feedthrough.sv",
    "rtl/pyr_spare_cluster.sv",
    "rtl/pyr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pyr_tb",
    "files": ["tb/pyr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=registers", "+test=markers", "+test=coefficients", "+test=back_to_back", "+test=core_reset", "+test=apb_reset", "+test=reset_minimum", "+test=feedthrough", "+test=sizes", "+test=backpressure", "+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pyramid.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/pyr_top_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
