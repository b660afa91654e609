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

# PARTITIONS
[[macro]]
name = "mvi_region"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvi_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvi_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mvi_top/capture.sdc"]

# PORT BUDGETS
# The phase 0 marker is registered on the test clock and taken by the tester
# at the next clk_test edge, so it gets half of the 10 ns period in every mode.
[[timing.port]]
name = "scan_phase0"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.0]

# The scan ports carry no data in function. They get a quarter of the core
# period, the share that the 10 ns shift budget takes of the 40 ns phase.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]
