include = ["signoff/gcr.limits.toml", "signoff/gcr.common.toml", "signoff/gcr-reduced.sources.toml"]
name = "gcr-reduced-eco"
design = "eco/design.json"

[vars]
variant = "reduced-eco"

# The reduced revision of the ECO is the reduced flow run from base-eco's
# final database, so equiv proves it against base-eco's final netlist and
# [frozen] holds its logic to base-eco's final database.
[files]
synth = "build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/6_final.v"
odb = "build/gcr/reduced-eco/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/reduced-eco/results/ihp-sg13g2/gcr_top/base/6_final.gds"

[frozen]
start = "build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/6_final.odb"
keep = ["logic"]
reason = "the reduced revision adds only buffering and resizing to base-eco's netlist"

# REDUCED OUTLINE
# The die starts 243.14 um higher than the base's: 2536.80 x 1664.42 um.
[[goal]]
figure = "die_area_um2"
max = 4222301
