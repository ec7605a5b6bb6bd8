{
  "top": "stripe_recovery",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/stream_controller.sv",
    "rtl/ingress_buffer.sv",
    "rtl/extrinsic_store.sv",
    "rtl/subtract_stage.sv",
    "rtl/apply_stage.sv",
    "rtl/egress_skid.sv",
    "rtl/page_channel.sv",
    "rtl/scrambler.sv",
    "rtl/minsum_slice.sv",
    "rtl/correction_store.sv",
    "rtl/lockstep_check.sv",
    "rtl/combiner.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_buffer.sv",
    "rtl/core_reset.sv",
    "rtl/ahb_registers.sv",
    "rtl/stripe_sequencer.sv",
    "rtl/sensor_readout.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/stripe_recovery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "stripe_recovery_tb",
    "files": [
      "tb/sensor_stimulus.sv",
      "tb/stripe_recovery_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=skew",
      "+test=pages",
      "+test=accum",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=jobs",
      "+test=discard",
      "+test=sensor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sre_model.py",
  "macros": [
    "page_channel",
    "combiner",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stripe_recovery/config.mk",
    "sdc": [
      "constraints/stripe_recovery.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
