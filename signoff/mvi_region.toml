include = "signoff/mvi_region.limits.toml"
design = "designs/mvi_region.json"

[files]
synth = "build/mvi_region/synth.v"
odb = "build/mvi_region/final.odb"
gds = "build/mvi_region/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are put in before the power grid and the chains are stitched after global placement"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvi_region/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvi_region/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mvi_region/capture.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the specification's port budget table.
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
