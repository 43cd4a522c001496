{
  "top": "gbr",
  "files": [
    "build/gbr_165_metal/source/rtl/gbr_pkg.sv",
    "build/gbr_165_metal/source/rtl/gbr_sync.sv",
    "build/gbr_165_metal/source/rtl/gbr_reset_sync.sv",
    "build/gbr_165_metal/source/rtl/gbr_clock_gate.sv",
    "build/gbr_165_metal/source/rtl/gbr_sram_256x64.sv",
    "build/gbr_165_metal/source/rtl/gbr_sram_256x48.sv",
    "build/gbr_165_metal/source/rtl/gbr_stream_in.sv",
    "build/gbr_165_metal/source/rtl/gbr_band_writer.sv",
    "build/gbr_165_metal/source/rtl/gbr_band_store.sv",
    "build/gbr_165_metal/source/rtl/gbr_footprint_gen.sv",
    "build/gbr_165_metal/source/rtl/gbr_coverage_lane.sv",
    "build/gbr_165_metal/source/rtl/gbr_dose_out.sv",
    "build/gbr_165_metal/source/rtl/gbr_stall_ctrl.sv",
    "build/gbr_165_metal/source/rtl/gbr_regs.sv",
    "build/gbr_165_metal/source/rtl/gbr_cfg_port.sv",
    "build/gbr_165_metal/source/rtl/gbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.06,
      "target_ns": 6.06
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbr_tb",
    "files": [
      "build/gbr_165_metal/source/tb/gbr_stream_source.sv",
      "build/gbr_165_metal/source/tb/gbr_dose_sink.sv",
      "build/gbr_165_metal/source/tb/gbr_cfg_host.sv",
      "build/gbr_165_metal/source/tb/gbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gbr_165_metal/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.06",
      "+test=stop +period_ns=6.06",
      "+test=warp +period_ns=6.06",
      "+test=edges +period_ns=6.06",
      "+test=lines +period_ns=6.06",
      "+test=refuse +period_ns=6.06",
      "+test=regs +period_ns=6.06",
      "+test=ceiling +period_ns=6.06",
      "+test=reset_core +period_ns=6.06",
      "+test=reset_cfg +period_ns=6.06",
      "+test=clamped +period_ns=6.06",
      "+test=clash +period_ns=6.06"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/gbr_165_metal/source/model/gbr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gbr_165_spare.mk",
    "sdc": [
      "constraints/gbr_165_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
