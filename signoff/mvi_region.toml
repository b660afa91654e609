include = "signoff/mvi_region.limits.toml"
design = "designs/mvi_region.json"

[files]
synth = "build/mvi_region/synth.v"
odb = "build/mvi_region/final.odb"
gds = "build/mvi_region/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
