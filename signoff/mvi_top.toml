include = "signoff/mvi_top.limits.toml"
design = "designs/mvi_top.json"

[files]
synth = "build/mvi_top/synth.v"
odb = "build/mvi_top/final.odb"
gds = "build/mvi_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
