{
  "top": "stripe_recovery",
  "files": [
    "build/eco/source/rtl/sre_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/stream_controller.sv",
    "build/eco/source/rtl/ingress_buffer.sv",
    "build/eco/source/rtl/extrinsic_store.sv",
    "build/eco/source/rtl/subtract_stage.sv",
    "build/eco/source/rtl/apply_stage.sv",
    "build/eco/source/rtl/egress_skid.sv",
    "build/eco/source/rtl/page_channel.sv",
    "build/eco/source/rtl/scrambler.sv",
    "build/eco/source/rtl/minsum_slice.sv",
    "build/eco/source/rtl/correction_store.sv",
    "build/eco/source/rtl/lockstep_check.sv",
    "build/eco/source/rtl/combiner.sv",
    "build/eco/source/rtl/synchronizer.sv",
    "build/eco/source/rtl/reset_synchronizer.sv",
    "build/eco/source/rtl/clock_buffer.sv",
    "build/eco/source/rtl/core_reset.sv",
    "build/eco/source/rtl/ahb_registers.sv",
    "build/eco/source/rtl/stripe_sequencer.sv",
    "build/eco/source/rtl/sensor_readout.sv",
    "build/eco/source/rtl/thermal_droop_sensor.sv",
    "build/eco/source/rtl/stripe_recovery.sv"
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
      "build/eco/source/tb/sensor_stimulus.sv",
      "build/eco/source/tb/stripe_recovery_tb.sv"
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
