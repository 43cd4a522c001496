{
  "top": "gbr",
  "files": [
    "rtl/gbr_pkg.sv",
    "rtl/gbr_sync.sv",
    "rtl/gbr_reset_sync.sv",
    "rtl/gbr_clock_gate.sv",
    "rtl/gbr_sram_256x64.sv",
    "rtl/gbr_sram_256x48.sv",
    "rtl/gbr_stream_in.sv",
    "rtl/gbr_band_writer.sv",
    "rtl/gbr_band_store.sv",
    "rtl/gbr_footprint_gen.sv",
    "rtl/gbr_coverage_lane.sv",
    "rtl/gbr_dose_out.sv",
    "rtl/gbr_stall_ctrl.sv",
    "rtl/gbr_regs.sv",
    "rtl/gbr_cfg_port.sv",
    "rtl/gbr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gbr_tb",
    "files": ["tb/gbr_stream_source.sv", "tb/gbr_dose_sink.sv", "tb/gbr_cfg_host.sv", "tb/gbr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stop", "+test=warp", "+test=edges", "+test=lines",
                 "+test=refuse", "+test=regs", "+test=reset_core", "+test=reset_cfg"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gbr_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gbr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
