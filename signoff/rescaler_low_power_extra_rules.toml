# the kit's extra DRC rules on the low-power layout, run once in full with --only drc; sign-off leaves them out above
# 10,000 cells, and they run on one core
include = ["signoff/rescaler.limits.toml"]
name = "rescaler-low-power-extra-rules"
design = "design.json"
patience = 10

[files]
synth = "build/rescaler/synth.v"
odb = "build/rescaler_low_power/final.odb"
gds = "build/rescaler_low_power/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
