{
  "top": "npe_slice",
  "files": [
    "rtl/npe_pkg.sv",
    "rtl/npe_booth_encoder.sv",
    "rtl/npe_clock_gate.sv",
    "rtl/npe_compressor_3to2.sv",
    "rtl/npe_compressor_4to2.sv",
    "rtl/npe_counters.sv",
    "rtl/npe_digit_extractor.sv",
    "rtl/npe_digit_reducer.sv",
    "rtl/npe_exact_predictor.sv",
    "rtl/npe_exception_queue.sv",
    "rtl/npe_field_aligner.sv",
    "rtl/npe_front_end.sv",
    "rtl/npe_input_control.sv",
    "rtl/npe_input_stage.sv",
    "rtl/npe_issue_queue.sv",
    "rtl/npe_locator.sv",
    "rtl/npe_multiplier.sv",
    "rtl/npe_normalizer.sv",
    "rtl/npe_output_queue.sv",
    "rtl/npe_prefix_adder.sv",
    "rtl/npe_prefix_incrementer.sv",
    "rtl/npe_prefix_or.sv",
    "rtl/npe_product_adder.sv",
    "rtl/npe_reset_synchronizer.sv",
    "rtl/npe_ring_agent.sv",
    "rtl/npe_ring_node.sv",
    "rtl/npe_round_decision.sv",
    "rtl/npe_round_pack.sv",
    "rtl/npe_scaler.sv",
    "rtl/npe_slice.sv",
    "rtl/npe_sram_256x128.sv",
    "rtl/npe_sram_64x256.sv",
    "rtl/npe_synchronizer.sv",
    "rtl/npe_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npe_slice_tb",
    "files": [
      "tb/npe_tb_pkg.sv",
      "tb/npe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=load25",
      "+test=backpressure",
      "+test=fractions",
      "+test=burst",
      "+test=escalations",
      "+test=resets",
      "+test=rewrite",
      "+test=corner",
      "+test=ring",
      "+test=ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
