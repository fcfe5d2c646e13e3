{
  "top": "gcr_top",
  "files": [
    "build/eco/rtl/gcr_pkg.sv",
    "build/eco/rtl/gcr_sync.sv",
    "build/eco/rtl/gcr_reset_sync.sv",
    "build/eco/rtl/gcr_clock_gate.sv",
    "build/eco/rtl/gcr_sram_512x64.sv",
    "build/eco/rtl/gcr_sram_64x64.sv",
    "build/eco/rtl/gcr_sram_2p_256x32.sv",
    "build/eco/rtl/gcr_ingress.sv",
    "build/eco/rtl/gcr_packer.sv",
    "build/eco/rtl/gcr_pool.sv",
    "build/eco/rtl/gcr_write_path.sv",
    "build/eco/rtl/gcr_page_buffer.sv",
    "build/eco/rtl/gcr_descriptor_table.sv",
    "build/eco/rtl/gcr_arbiter.sv",
    "build/eco/rtl/gcr_transfer.sv",
    "build/eco/rtl/gcr_read_mux.sv",
    "build/eco/rtl/gcr_record_queue.sv",
    "build/eco/rtl/gcr_regs.sv",
    "build/eco/rtl/gcr_ahb_slave.sv",
    "build/eco/rtl/gcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcr_tb",
    "files": [
      "build/eco/tb/gcr_tb_pkg.sv",
      "build/eco/tb/gcr_tb_ingress.sv",
      "build/eco/tb/gcr_tb_channel.sv",
      "build/eco/tb/gcr_tb_encoder.sv",
      "build/eco/tb/gcr_tb_mapper.sv",
      "build/eco/tb/gcr_tb_ahb_master.sv",
      "build/eco/tb/gcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=alternating",
      "+test=random",
      "+test=errors",
      "+test=program_fail",
      "+test=superblock",
      "+test=flush",
      "+test=backpressure",
      "+test=long_busy",
      "+test=early_grant",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/gcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_unit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}