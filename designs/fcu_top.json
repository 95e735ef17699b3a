{
  "top": "fcu_top",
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
    "rtl/fcu_partition.sv",
    "rtl/fcu_sync.sv",
    "rtl/fcu_reset_sync.sv",
    "rtl/fcu_stream_fifo.sv",
    "rtl/fcu_in_port.sv",
    "rtl/fcu_out_port.sv",
    "rtl/fcu_scheduler.sv",
    "rtl/fcu_fill_bus.sv",
    "rtl/fcu_top_result_bus.sv",
    "rtl/fcu_merge.sv",
    "rtl/fcu_regs.sv",
    "rtl/fcu_cdc.sv",
    "rtl/fcu_top_reset_pipe.sv",
    "rtl/fcu_top.sv"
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
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "fcu_top_tb",
    "files": [
      "tb/fcu_tb_ahb_master.sv",
      "tb/fcu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=cfg_change",
      "+test=misaligned",
      "+test=core_reset",
      "+test=short_reset",
      "+test=fab_reset",
      "+test=backpressure",
      "+test=edge_frame",
      "+test=regs",
      "+test=stream_error",
      "+test=large"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "macros": [
    "fakeram_256x64",
    "fcu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
