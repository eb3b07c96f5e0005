{
  "top": "rgu",
  "files": [
    "rtl/rgu_pkg.sv",
    "rtl/rgu_clock_gate.sv",
    "rtl/rgu_sram.sv",
    "rtl/rgu_slice_input.sv",
    "rtl/rgu_slice_write.sv",
    "rtl/rgu_slice_tracker.sv",
    "rtl/rgu_slice_scheduler.sv",
    "rtl/rgu_slice_rotate.sv",
    "rtl/rgu_slice_reader.sv",
    "rtl/rgu_slice_output.sv",
    "rtl/rgu_slice.sv",
    "rtl/rgu_top_pkg.sv",
    "rtl/rgu_skid_buffer.sv",
    "rtl/rgu_producer_port.sv",
    "rtl/rgu_config.sv",
    "rtl/rgu_router.sv",
    "rtl/rgu_launch_half.sv",
    "rtl/rgu_launch_arbiter.sv",
    "rtl/rgu_clock_reset.sv",
    "rtl/rgu_scan_io.sv",
    "rtl/rgu.sv"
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
      "tb/rgu_tb_pkg.sv",
      "tb/rgu_tb.sv"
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
  "model": "model/rgu_model.py",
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
