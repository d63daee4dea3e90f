{
  "top": "fading_generator",
  "files": [
    "rtl/clock_gate.v",
    "rtl/ram_128x64.v",
    "rtl/ram_256x32.v",
    "rtl/fading_noise.v",
    "rtl/fading_path.v",
    "rtl/fading_phase.v",
    "rtl/fading_sequencer.v",
    "rtl/fading_settings.v",
    "rtl/fading_generator.v"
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
      "rtl/complex_gain.v",
      "rtl/config_decoder.v",
      "rtl/convolver_slice.v",
      "rtl/crossbar.v",
      "rtl/gain_link.v",
      "rtl/gain_ramp.v",
      "rtl/history_bank.v",
      "rtl/history_window.v",
      "rtl/interpolator.v",
      "rtl/output_stage.v",
      "rtl/partition_clock_control.v",
      "rtl/reset_synchronizer.v",
      "rtl/slice_ingress.v",
      "rtl/tap_coefficients.v",
      "rtl/tap_engine.v",
      "rtl/tap_state.v",
      "tb/ICGx2_ASAP7_75t_R.v",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_fading",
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
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fading/config.mk",
    "sdc": [
      "constraints/fading_func.sdc"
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
