include = "signoff/rescaler.limits.toml"
design = "design.json"

[files]
synth = "build/rescaler/synth.v"
odb = "build/rescaler/final.odb"
gds = "build/rescaler/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
