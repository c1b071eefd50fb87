{
  "top": "alghero_ec",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/output_buffer.sv",
    "rtl/chroma.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.45},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alghero_ec_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload"]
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
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["ITU-T H.264, Advanced video coding for generic audiovisual services, section 8.4.2.2"]
  }
}
