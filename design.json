{
  "top": "linden_rbb",
  "files": [
    "rtl/linden_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/mbist_controller.sv",
    "rtl/sample_input.sv",
    "rtl/capture_buffer.sv",
    "rtl/sample_fifo.sv",
    "rtl/search_unit.sv",
    "rtl/tracking_unit.sv",
    "rtl/frame_unit.sv",
    "rtl/host_interface.sv",
    "rtl/linden_core.sv",
    "rtl/linden_rbb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "smp_clk", "period_ns": 61.27, "target_ns": 61.27},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "spi_cs_n", "active": "high", "sync": false}
  ],
  "bench": {
    "top": "linden_rbb_tb",
    "files": ["tb/linden_rbb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/linden_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
