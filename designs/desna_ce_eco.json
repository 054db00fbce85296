{
  "top": "desna_ce",
  "files": [
    "build/eco/src/rtl/ce_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/ram_1r1w_128x64.sv",
    "build/eco/src/rtl/ram_1r1w_64x64.sv",
    "build/eco/src/rtl/ram_sp_128x64.sv",
    "build/eco/src/rtl/ce_delay_line.sv",
    "build/eco/src/rtl/ce_golay_stage.sv",
    "build/eco/src/rtl/ce_golay_pair.sv",
    "build/eco/src/rtl/ce_golay.sv",
    "build/eco/src/rtl/ce_accumulator.sv",
    "build/eco/src/rtl/ce_cover.sv",
    "build/eco/src/rtl/ce_threshold.sv",
    "build/eco/src/rtl/ce_sequencer.sv",
    "build/eco/src/rtl/ce_twiddle.sv",
    "build/eco/src/rtl/ce_multiplier.sv",
    "build/eco/src/rtl/ce_product_adder.sv",
    "build/eco/src/rtl/ce_tap_compare.sv",
    "build/eco/src/rtl/ce_transform.sv",
    "build/eco/src/rtl/ce_row_output.sv",
    "build/eco/src/rtl/ce_chain.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ce_event_counter.sv",
    "build/eco/src/rtl/ce_axi_regs.sv",
    "build/eco/src/rtl/ce_noise_combiner.sv",
    "build/eco/src/rtl/ce_row_fifo.sv",
    "build/eco/src/rtl/ce_merge.sv",
    "build/eco/src/rtl/ce_symbol_pipe.sv",
    "build/eco/src/rtl/desna_ce.sv"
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
      "build/eco/src/tb/axi_lite_checker.sv",
      "build/eco/src/tb/desna_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases",
      "build/eco/src/tests/bench/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+case=workload +tree=build/eco/src",
      "+case=faults +tree=build/eco/src",
      "+case=stall +tree=build/eco/src",
      "+case=config +tree=build/eco/src",
      "+case=core_reset +tree=build/eco/src",
      "+case=axi_reset +tree=build/eco/src",
      "+case=saturation +tree=build/eco/src",
      "+case=low_shift +cases=tests/bench/cases +tree=build/eco/src",
      "+case=threshold +tree=build/eco/src",
      "+case=axi +tree=build/eco/src",
      "+case=drop_cause +tree=build/eco/src"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ce_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ce_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/desna_ce_eco/config.mk",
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
