include = "signoff/mvi_top.limits.toml"
design = "designs/mvi_top.json"

[files]
synth = "build/mvi_top/synth.v"
odb = "build/mvi_top/final.odb"
gds = "build/mvi_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are put in before the power grid and the chains are stitched after global placement"
