include = ["signoff/gcr.limits.toml", "signoff/gcr.common.toml", "signoff/gcr-reduced.sources.toml"]
name = "gcr-reduced"
design = "design.json"

[vars]
variant = "reduced"

# The reduced revision is laid out from the base's placed netlist, so equiv
# proves it against the base's final netlist and [frozen] holds its logic to
# the base's final database.
[files]
synth = "build/gcr/base/results/ihp-sg13g2/gcr_top/base/6_final.v"
odb = "build/gcr/reduced/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/reduced/results/ihp-sg13g2/gcr_top/base/6_final.gds"

[frozen]
start = "build/gcr/base/results/ihp-sg13g2/gcr_top/base/6_final.odb"
keep = ["logic"]
reason = "the two revisions come from one placed netlist, and each adds only its own buffering, resizing and cloned clock gates"

# REDUCED OUTLINE
# The die starts 243.14 um higher than the base's: 2536.80 x 1664.42 um.
[[goal]]
figure = "die_area_um2"
max = 4222301

# POWER OF RELEASE 1.3
# The base's power goals with 2% more, since the reduced revision must come
# within 2% of the base.
[[goal]]
figure = "clock_power_mw"
max = 24.90

[[goal]]
figure = "power_mw"
max = 80.74
