# the kit's extra DRC rules on release 1.2's layout, run once in full with --only drc; sign-off leaves them out above
# 10,000 cells, and they run on one core
include = ["signoff/rescaler.limits.toml"]
name = "rescaler-eco-extra-rules"
design = "design.json"
patience = 10

[files]
synth = "build/rescaler/synth.v"
odb = "build/rescaler_eco/final.odb"
gds = "build/rescaler_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
