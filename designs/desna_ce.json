{
  "top": "desna_ce",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/ram_1r1w_64x64.sv",
    "rtl/ram_sp_128x64.sv",
    "rtl/ce_delay_line.sv",
    "rtl/ce_golay_stage.sv",
    "rtl/ce_golay_pair.sv",
    "rtl/ce_golay.sv",
    "rtl/ce_accumulator.sv",
    "rtl/ce_cover.sv",
    "rtl/ce_threshold.sv",
    "rtl/ce_sequencer.sv",
    "rtl/ce_twiddle.sv",
    "rtl/ce_multiplier.sv",
    "rtl/ce_product_adder.sv",
    "rtl/ce_tap_compare.sv",
    "rtl/ce_transform.sv",
    "rtl/ce_row_output.sv",
    "rtl/ce_chain.sv",
    "rtl/reset_sync.sv",
    "rtl/ce_event_counter.sv",
    "rtl/ce_axi_regs.sv",
    "rtl/ce_noise_combiner.sv",
    "rtl/ce_row_fifo.sv",
    "rtl/ce_merge.sv",
    "rtl/ce_symbol_pipe.sv",
    "rtl/desna_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.85227,
      "target_ns": 0.85227
    },
    {
      "port": "aclk",
      "period_ns": 1.70454,
      "target_ns": 1.70454
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "desna_ce_tb",
    "files": [
      "tb/axi_lite_checker.sv",
      "tb/desna_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/bench/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+case=workload",
      "+case=faults",
      "+case=stall",
      "+case=config",
      "+case=core_reset",
      "+case=axi_reset",
      "+case=saturation",
      "+case=low_shift +cases=tests/bench/cases",
      "+case=threshold",
      "+case=axi",
      "+case=drop_cause",
      "+case=field_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ce_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ce_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/desna_ce/config.mk",
    "sdc": [
      "constraints/desna_ce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
