{
  "top": "gcr_top",
  "files": [
    "rtl/gcr_pkg.sv",
    "rtl/gcr_sync.sv",
    "rtl/gcr_reset_sync.sv",
    "rtl/gcr_clock_gate.sv",
    "rtl/gcr_sram_512x64.sv",
    "rtl/gcr_sram_64x64.sv",
    "rtl/gcr_sram_2p_256x32.sv",
    "rtl/gcr_ingress.sv",
    "rtl/gcr_packer.sv",
    "rtl/gcr_pool.sv",
    "rtl/gcr_write_path.sv",
    "rtl/gcr_page_buffer.sv",
    "rtl/gcr_descriptor_table.sv",
    "rtl/gcr_arbiter.sv",
    "rtl/gcr_transfer.sv",
    "rtl/gcr_read_mux.sv",
    "rtl/gcr_record_queue.sv",
    "rtl/gcr_regs.sv",
    "rtl/gcr_ahb_slave.sv",
    "rtl/gcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gcr_tb",
    "files": ["tb/gcr_tb_pkg.sv", "tb/gcr_tb_ingress.sv", "tb/gcr_tb_channel.sv", "tb/gcr_tb_encoder.sv",
              "tb/gcr_tb_mapper.sv", "tb/gcr_tb_ahb_master.sv", "tb/gcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=alternating", "+test=random", "+test=errors",
                 "+test=program_fail", "+test=superblock", "+test=flush", "+test=backpressure",
                 "+test=long_busy", "+test=early_grant", "+test=core_reset", "+test=fabric_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/gcr_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/gcr_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_unit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
