{
  "top": "rgu",
  "files": [
    "build/eco/source/rtl/rgu_pkg.sv",
    "build/eco/source/rtl/rgu_clock_gate.sv",
    "build/eco/source/rtl/rgu_sram.sv",
    "build/eco/source/rtl/rgu_slice_input.sv",
    "build/eco/source/rtl/rgu_slice_write.sv",
    "build/eco/source/rtl/rgu_slice_tracker.sv",
    "build/eco/source/rtl/rgu_slice_scheduler.sv",
    "build/eco/source/rtl/rgu_slice_rotate.sv",
    "build/eco/source/rtl/rgu_slice_reader.sv",
    "build/eco/source/rtl/rgu_slice_output.sv",
    "build/eco/source/rtl/rgu_slice.sv",
    "build/eco/source/rtl/rgu_top_pkg.sv",
    "build/eco/source/rtl/rgu_skid_buffer.sv",
    "build/eco/source/rtl/rgu_producer_port.sv",
    "build/eco/source/rtl/rgu_config.sv",
    "build/eco/source/rtl/rgu_router.sv",
    "build/eco/source/rtl/rgu_launch_half.sv",
    "build/eco/source/rtl/rgu_launch_arbiter.sv",
    "build/eco/source/rtl/rgu_clock_reset.sv",
    "build/eco/source/rtl/rgu_scan_io.sv",
    "build/eco/source/rtl/rgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rgu_tb",
    "files": [
      "build/eco/source/tb/rgu_tb_pkg.sv",
      "build/eco/source/tb/rgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slice_rate",
      "+test=latency",
      "+test=idle",
      "+test=partial",
      "+test=reset",
      "+test=config",
      "+test=errors",
      "+test=slots",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mask_repeat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/rgu_model.py",
  "macros": [
    "fakeram_256x64",
    "rgu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rgu.sdc"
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
