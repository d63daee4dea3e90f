{
  "top": "tap_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/history_bank.v",
    "rtl/history_window.v",
    "rtl/ram_128x64.v",
    "rtl/tap_coefficients.v",
    "rtl/tap_state.v",
    "rtl/gain_ramp.v",
    "rtl/interpolator.v",
    "rtl/complex_gain.v",
    "rtl/tap_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slice_tb",
    "files": [
      "rtl/config_decoder.v",
      "rtl/convolver_slice.v",
      "rtl/crossbar.v",
      "rtl/fading_generator.v",
      "rtl/fading_noise.v",
      "rtl/fading_path.v",
      "rtl/fading_phase.v",
      "rtl/fading_sequencer.v",
      "rtl/fading_settings.v",
      "rtl/gain_link.v",
      "rtl/output_stage.v",
      "rtl/partition_clock_control.v",
      "rtl/ram_256x32.v",
      "rtl/reset_synchronizer.v",
      "rtl/slice_ingress.v",
      "tb/ICGx2_ASAP7_75t_R.v",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=idle_engine",
      "+test=drift",
      "+test=gain_ramps",
      "+test=errors",
      "+test=saturation",
      "+test=idle",
      "+test=gated_gain",
      "+test=reload",
      "+test=parking"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
