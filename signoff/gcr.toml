include = ["signoff/gcr.limits.toml", "signoff/gcr.common.toml", "signoff/gcr.sources.toml"]
name = "gcr-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/1_2_yosys.v"
odb = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.gds"
