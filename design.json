{
  "top": "alghero_ec",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/apb_bridge.sv",
    "rtl/regfile.sv",
    "rtl/order_scan.sv",
    "rtl/order_rows.sv",
    "rtl/order.sv",
    "rtl/fetch_fifo.sv",
    "rtl/fetch_multiply.sv",
    "rtl/fetch_area.sv",
    "rtl/fetch_request.sv",
    "rtl/fetch_receive.sv",
    "rtl/fetch_refill.sv",
    "rtl/fetch_writeback.sv",
    "rtl/fetch.sv",
    "rtl/candidate.sv",
    "rtl/edge_cache.sv",
    "rtl/sequencer.sv",
    "rtl/window.sv",
    "rtl/predict_six_tap.sv",
    "rtl/predict.sv",
    "rtl/chroma.sv",
    "rtl/spatial_blend.sv",
    "rtl/spatial.sv",
    "rtl/output_buffer.sv",
    "rtl/alghero_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alghero_ec_tb",
    "files": ["tb/picture_content_pkg.sv", "tb/alghero_ec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=random", "+test=corners", "+test=scene", "+test=window,pace", "+test=pictures", "+test=errors", "+test=descriptors", "+test=core_reset", "+test=apb_reset", "+test=registers", "+test=stop"]
  },
  "spec": "doc/spec.rst",
  "model": "model/alghero_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["ITU-T H.264, Advanced video coding for generic audiovisual services, section 8.4.2.2"]
  }
}
