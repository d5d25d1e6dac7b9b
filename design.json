{
  "top": "ror_top",
  "files": [
    "rtl/ror_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/chan_bus.sv",
    "rtl/chan_bus_cfg.sv",
    "rtl/chan_bus_stage.sv",
    "rtl/chan_core.sv",
    "rtl/chan_core_dump.sv",
    "rtl/chan_core_lock.sv",
    "rtl/chan_core_mult.sv",
    "rtl/chan_core_regs.sv",
    "rtl/chan_core_ring.sv",
    "rtl/chan_core_round.sv",
    "rtl/chan_smp.sv",
    "rtl/chan_smp_acc.sv",
    "rtl/chan_smp_carrier.sv",
    "rtl/chan_smp_code.sv",
    "rtl/chan_smp_handover.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/loop_engine.sv",
    "rtl/loop_engine_divider.sv",
    "rtl/loop_engine_multiplier.sv",
    "rtl/model_eval.sv",
    "rtl/peer_stage.sv",
    "rtl/recorder.sv",
    "rtl/reset_sync.sv",
    "rtl/ror_channel.sv",
    "rtl/ror_top.sv",
    "rtl/sample_in.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/xfer_dump.sv",
    "rtl/xfer_switch.sv",
    "rtl/xfer_write.sv"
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
      "tb/ror_tb_pkg.sv",
      "tb/ror_tb_model.sv",
      "tb/ror_tb_axi.sv",
      "tb/ror_tb_stream.sv",
      "tb/ror_tb.sv"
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
      "+test=ring_pop",
      "+test=restart",
      "+test=loss_at_start",
      "+test=turns"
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
