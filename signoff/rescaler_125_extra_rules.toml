# the kit's extra DRC rules on the 125 MHz grade's layout, run once in full with --only drc; sign-off leaves them
# out above 10,000 cells, and they run on one core
include = ["signoff/rescaler_125.limits.toml"]
name = "rescaler-125-extra-rules"
design = "build/rescaler_125/bench/design.json"
patience = 10

[files]
synth = "build/rescaler/synth.v"
odb = "build/rescaler_125/final.odb"
gds = "build/rescaler_125/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
