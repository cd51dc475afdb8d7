{
  "top": "linden_rbb",
  "files": [
    "rtl/linden_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/mbist_controller.sv",
    "rtl/sample_input.sv",
    "rtl/capture_buffer.sv",
    "rtl/sample_fifo.sv",
    "rtl/search_code_step.sv",
    "rtl/search_code_shadow.sv",
    "rtl/search_delay_line.sv",
    "rtl/search_reader.sv",
    "rtl/search_wipeoff.sv",
    "rtl/search_broadcast.sv",
    "rtl/search_lane.sv",
    "rtl/search_peak.sv",
    "rtl/accumulate_unit.sv",
    "rtl/search_unit.sv",
    "rtl/tracking_divider.sv",
    "rtl/tracking_loop.sv",
    "rtl/tracking_channel.sv",
    "rtl/tracking_unit.sv",
    "rtl/beam_select.sv",
    "rtl/bit_sync.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_unit.sv",
    "rtl/spi_port.sv",
    "rtl/register_access.sv",
    "rtl/register_file.sv",
    "rtl/event_output.sv",
    "rtl/host_interface.sv",
    "rtl/linden_core.sv",
    "rtl/linden_rbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 61.27,
      "target_ns": 61.27
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "linden_rbb_tb",
    "files": [
      "tb/linden_rbb_tb_pkg.sv",
      "tb/linden_rbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beams",
      "+test=force",
      "+test=reset_rst",
      "+test=reset_capture",
      "+test=reset_datapath",
      "+test=reset_cs",
      "+test=spi",
      "+test=freeze",
      "+test=mbist",
      "+test=ring",
      "+test=beam_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/linden_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}