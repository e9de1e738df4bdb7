{
  "top": "grf_partition",
  "files": [
    "rtl/grf_pkg.sv",
    "rtl/grf_remap.sv",
    "rtl/grf_age_matrix.sv",
    "rtl/grf_hold_control.sv",
    "rtl/grf_issue_queue.sv",
    "rtl/grf_send_tag_queue.sv",
    "rtl/grf_check_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/grf_gated_register.sv",
    "rtl/grf_write_buffer.sv",
    "rtl/grf_return_buffer.sv",
    "rtl/grf_write_arbiter.sv",
    "rtl/sram_64x256.sv",
    "rtl/grf_bank_array.sv",
    "rtl/grf_read_crossbar.sv",
    "rtl/grf_partition.sv"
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
    "top": "bergamot_grf_tb",
    "instance": "dut.u_partition0",
    "files": [
      "rtl/sync_reset.sv",
      "rtl/grf_clock_divider.sv",
      "rtl/sram_64x64_2p.sv",
      "rtl/grf_staging_fifo.sv",
      "rtl/grf_tag_pool.sv",
      "rtl/grf_send_return.sv",
      "rtl/grf_axi_slave.sv",
      "rtl/grf_control_regs.sv",
      "rtl/bergamot_grf.sv",
      "tb/grf_ref_model.sv",
      "tb/grf_tb_pkg.sv",
      "tb/bergamot_grf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dependent",
      "+test=banks",
      "+test=bypass",
      "+test=sends",
      "+test=return_burst",
      "+test=backpressure",
      "+test=mode",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/grf_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grf_partition/config.mk",
    "sdc": [
      "constraints/grf_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_eu_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
