include = ["signoff/gcr.limits.toml", "signoff/gcr.common.toml", "signoff/gcr.sources.toml"]
name = "gcr-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/1_2_yosys.v"
odb = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.gds"

# POWER OF RELEASE 1.3
# Against gcr-base-eco of release 1.2.2 on the same workload, mode, corner and
# [power] settings (run 33: 93.134 mW, of which the clock network 40.696 mW),
# the clock gates must bring the clock network to 60% and the total to 85%.
[[goal]]
figure = "clock_power_mw"
max = 24.41

[[goal]]
figure = "power_mw"
max = 79.16

# EXTRA BENCH RUNS
# Runs of the same bench beyond the twelve in design.json. They count for
# coverage and mutants, and make test-repairs runs them, because the bench
# check runs only design.json's twelve.
[[extra_bench]]
top = "gcr_tb"
files = ["tb/gcr_tb_pkg.sv", "tb/gcr_tb_ingress.sv", "tb/gcr_tb_channel.sv", "tb/gcr_tb_encoder.sv",
         "tb/gcr_tb_mapper.sv", "tb/gcr_tb_ahb_master.sv", "tb/gcr_tb.sv"]
plusargs = ["+test=spare_idle", "+test=spare_discard", "+test=late_open", "+test=access_reset", "+test=access_short_reset",
            "+test=idle_after_reset", "+test=scan_banks", "+test=fail_address",
            "+test=reset_overlap", "+test=reset_overlap_test_mode"]
