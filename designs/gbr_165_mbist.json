{
  "top": "gbr",
  "files": [
    "build/gbr_165_mbist/source/rtl/gbr_pkg.sv",
    "build/gbr_165_mbist/source/rtl/gbr_sync.sv",
    "build/gbr_165_mbist/source/rtl/gbr_reset_sync.sv",
    "build/gbr_165_mbist/source/rtl/gbr_clock_gate.sv",
    "build/gbr_165_mbist/source/rtl/gbr_sram_256x64.sv",
    "build/gbr_165_mbist/source/rtl/gbr_sram_256x48.sv",
    "build/gbr_165_mbist/source/rtl/gbr_stream_in.sv",
    "build/gbr_165_mbist/source/rtl/gbr_band_writer.sv",
    "build/gbr_165_mbist/source/rtl/gbr_mbist_collar.sv",
    "build/gbr_165_mbist/source/rtl/gbr_band_store.sv",
    "build/gbr_165_mbist/source/rtl/gbr_footprint_gen.sv",
    "build/gbr_165_mbist/source/rtl/gbr_coverage_lane.sv",
    "build/gbr_165_mbist/source/rtl/gbr_dose_out.sv",
    "build/gbr_165_mbist/source/rtl/gbr_stall_ctrl.sv",
    "build/gbr_165_mbist/source/rtl/gbr_mbist.sv",
    "build/gbr_165_mbist/source/rtl/gbr_regs.sv",
    "build/gbr_165_mbist/source/rtl/gbr_cfg_port.sv",
    "build/gbr_165_mbist/source/rtl/gbr.sv"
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
      "build/gbr_165_mbist/source/tb/gbr_stream_source.sv",
      "build/gbr_165_mbist/source/tb/gbr_dose_sink.sv",
      "build/gbr_165_mbist/source/tb/gbr_cfg_host.sv",
      "build/gbr_165_mbist/source/tb/gbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gbr_165_mbist/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.06",
      "+test=stop +period_ns=6.06",
      "+test=warp +period_ns=6.06",
      "+test=edges +period_ns=6.06",
      "+test=lines +period_ns=6.06",
      "+test=refuse +period_ns=6.06 +mbist_faults=count_even:sa1:140:45,count_odd:cf:200:6:44",
      "+test=regs +period_ns=6.06",
      "+test=ceiling +period_ns=6.06",
      "+test=reset_core +period_ns=6.06 +mbist_faults=bank0:sa1:100:17,bank1:tf:160:63,bank2:af:200:130,bank3:sa0:255:0,count_even:af:129:250,count_odd:tf:131:47",
      "+test=reset_cfg +period_ns=6.06 +mbist_faults=bank0:cf:90:10:53,bank1:af:40:252,bank2:sa0:77:31,bank3:tf:129:5,count_even:sa0:255:20,count_odd:sa1:128:44",
      "+test=clash +period_ns=6.06",
      "+test=mbist +period_ns=6.06"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/gbr_165_mbist/source/model/gbr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gbr_165_mbist.mk",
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
