{
  "top": "dpd_separator",
  "files": [
    "rtl/dpd_engine_pkg.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_ram_ref.sv",
    "rtl/dpd_ram_fb.sv",
    "rtl/dpd_ram_matrix.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_gain_step.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_weights.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_normalizer.sv",
    "rtl/dpd_combiner.sv",
    "rtl/dpd_engine.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_output_buffer.sv",
    "rtl/dpd_axi_regs.sv",
    "rtl/dpd_command_edge.sv",
    "rtl/dpd_status.sv",
    "rtl/dpd_separator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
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
    "top": "dpd_separator_tb",
    "files": [
      "tb/dpd_reference_pkg.sv",
      "tb/dpd_separator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=levels +seed=3",
      "+test=keep_p +seed=4",
      "+test=gapped +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=start_sweep +seed=9",
      "+test=extremes +seed=10",
      "+test=zero_stretch +seed=11",
      "+test=overflow +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
