{
  "top": "fcu_partition",
  "files": [
    "rtl/fcu_pkg.sv",
    "rtl/fcu_sram_256x64.sv",
    "rtl/fcu_bank_arbiter.sv",
    "rtl/fcu_warp_fetch.sv",
    "rtl/fcu_error_calc.sv",
    "rtl/fcu_divider.sv",
    "rtl/fcu_mask_conv.sv",
    "rtl/fcu_pass_seq.sv",
    "rtl/fcu_part_fill.sv",
    "rtl/fcu_part_result.sv",
    "rtl/fcu_pass0_check.sv",
    "rtl/fcu_bank_check.sv",
    "rtl/fcu_partition.sv"
  ],
  "inc": [],
  "defines": {
    "FCU_NUM_PARTITIONS": 6,
    "FCU_MAX_ITERATIONS": 5
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcu_partition_tb",
    "files": [
      "tb/fcu_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=iter0",
      "+test=edges",
      "+test=upward",
      "+test=occluded_band",
      "+test=pan",
      "+test=conflict",
      "+test=stalls",
      "+test=sequence",
      "+test=reset",
      "+test=short_stripes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcu_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_passes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
