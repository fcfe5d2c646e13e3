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
