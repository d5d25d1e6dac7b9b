{
  "top": "ror_top",
  "files": [
    "build/ror_top_eco1/src/rtl/ror_pkg.sv",
    "build/ror_top_eco1/src/rtl/axi_regs.sv",
    "build/ror_top_eco1/src/rtl/chan_bus.sv",
    "build/ror_top_eco1/src/rtl/chan_bus_cfg.sv",
    "build/ror_top_eco1/src/rtl/chan_bus_stage.sv",
    "build/ror_top_eco1/src/rtl/chan_core.sv",
    "build/ror_top_eco1/src/rtl/chan_core_dump.sv",
    "build/ror_top_eco1/src/rtl/chan_core_lock.sv",
    "build/ror_top_eco1/src/rtl/chan_core_mult.sv",
    "build/ror_top_eco1/src/rtl/chan_core_regs.sv",
    "build/ror_top_eco1/src/rtl/chan_core_ring.sv",
    "build/ror_top_eco1/src/rtl/chan_core_round.sv",
    "build/ror_top_eco1/src/rtl/chan_smp.sv",
    "build/ror_top_eco1/src/rtl/chan_smp_acc.sv",
    "build/ror_top_eco1/src/rtl/chan_smp_carrier.sv",
    "build/ror_top_eco1/src/rtl/chan_smp_code.sv",
    "build/ror_top_eco1/src/rtl/chan_smp_handover.sv",
    "build/ror_top_eco1/src/rtl/clock_ctrl.sv",
    "build/ror_top_eco1/src/rtl/clock_gate.sv",
    "build/ror_top_eco1/src/rtl/loop_engine.sv",
    "build/ror_top_eco1/src/rtl/loop_engine_divider.sv",
    "build/ror_top_eco1/src/rtl/loop_engine_multiplier.sv",
    "build/ror_top_eco1/src/rtl/model_eval.sv",
    "build/ror_top_eco1/src/rtl/peer_stage.sv",
    "build/ror_top_eco1/src/rtl/recorder.sv",
    "build/ror_top_eco1/src/rtl/reset_sync.sv",
    "build/ror_top_eco1/src/rtl/ror_channel.sv",
    "build/ror_top_eco1/src/rtl/ror_top.sv",
    "build/ror_top_eco1/src/rtl/sample_in.sv",
    "build/ror_top_eco1/src/rtl/sram_256x32.sv",
    "build/ror_top_eco1/src/rtl/sram_512x32.sv",
    "build/ror_top_eco1/src/rtl/sync_2ff.sv",
    "build/ror_top_eco1/src/rtl/xfer_dump.sv",
    "build/ror_top_eco1/src/rtl/xfer_switch.sv",
    "build/ror_top_eco1/src/rtl/xfer_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "clk_smp",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "clk_cfg",
      "period_ns": 18.866,
      "target_ns": 18.866
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ror_tb",
    "files": [
      "build/ror_top_eco1/src/tb/ror_tb_pkg.sv",
      "build/ror_top_eco1/src/tb/ror_tb_model.sv",
      "build/ror_top_eco1/src/tb/ror_tb_axi.sv",
      "build/ror_top_eco1/src/tb/ror_tb_stream.sv",
      "build/ror_top_eco1/src/tb/ror_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=resets",
      "+test=collide",
      "+test=stall",
      "+test=vectors +case=handover",
      "+test=vectors +case=model_ramp",
      "+test=vectors +case=return_off_model",
      "+test=ring_pop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ror_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
