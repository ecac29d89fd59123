{
  "top": "comal_odc",
  "files": [
    "rtl/odc_sync.v",
    "rtl/odc_reset_sync.v",
    "rtl/odc_clock_gate.v",
    "rtl/odc_clock_mux.v",
    "rtl/odc_clock_invert.v",
    "rtl/odc_async_fifo.v",
    "rtl/odc_pixel_input.v",
    "rtl/odc_output_if.v",
    "rtl/odc_settle_table.v",
    "rtl/odc_candidate.v",
    "rtl/odc_width_select.v",
    "rtl/odc_sram_sp512x16.v",
    "rtl/odc_sram_sp512x64.v",
    "rtl/odc_sram_tp512x32.v",
    "rtl/odc_coeff_unit.v",
    "rtl/odc_lane.v",
    "rtl/odc_config.v",
    "rtl/odc_mbist.v",
    "rtl/odc_core.v",
    "rtl/comal_odc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pix_clk", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "out_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "comal_odc_tb",
    "files": ["tb/comal_odc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6.2,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=config",
      "+test=right_chip",
      "+test=polarity",
      "+test=bands",
      "+test=fill_short",
      "+test=reset_alone",
      "+test=reset_random +seed=1",
      "+test=stop_out_clk",
      "+test=fast_pix",
      "+test=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/comal_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/comal_odc_func.sdc"]},
  "goal": {"figure": "bench_max_latency_core_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
