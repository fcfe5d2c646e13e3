include = ["signoff/gcr.limits.toml", "signoff/gcr.sources.toml"]
design = "design.json"
name = "gcr-$variant"

[vars]
variant = "base"

[files]
synth = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/1_2_yosys.v"
odb = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/$variant/results/ihp-sg13g2/gcr_top/base/6_final.gds"

# SCAN PORT BUDGETS
# Stitched chains make the scan ports real in every mode. They take at least a
# quarter of clk's period outside, as in the SDC (2.13 ns, and 2.5 ns for
# chain 8 on hclk).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.13]
output_ns = [0.0, 2.13]

[[mode]]
name = "func"
sdc = ["flow/constraints/gcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gcr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/gcr_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# The chains are stitched in the layout flow. scan_out is tied low in the RTL,
# and scan_en is low in every functional simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
