include = "signoff/mvi_region.limits.toml"
design = "designs/mvi_region.json"
name = "mvi_region$variant"

# VARIANTS
# The plain run takes the gather workload. The shift workload is the variant
# -D variant=-shift -D power_mode=shift -D "workload=+test=shift +period_ns=40"
# -D power_from=shift_start_ns -D power_to=shift_end_ns (make signoff).
# stage names another database of the flow, for checks that can run before
# the final one exists (-D stage=8_cts with --only structure,crossings).
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"
stage = "final"

# 118.21 MHZ
# The grade's partition, built in build/mvi_region_142, judged at the core
# clock of release 1.2 (8.4595 ns).
[files]
synth = "build/mvi_region_142/synth.v"
odb = "build/mvi_region_142/$stage.odb"
gds = "build/mvi_region_142/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# The bench's run list is full, so the shift workload run stands here.
[[extra_bench]]
top = "mvi_region_tb"
files = ["tb/sram_model.sv", "tb/mvi_region_tb.sv"]
plusargs = ["+test=shift +period_ns=40"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are put in before the power grid and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["g_chain*.u_lockup.u_cell"]
reason = "each scan chain ends in a lockup latch (sg13g2_dllrq_1, open while clk is low), so the chain reaches the next partition's phase, 10 ns later, through a latch that holds for 20 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer u_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses u_reset, so the port drives the register resets directly as a scan input, timed with the 10 ns budget of the test modes"

# POWER
# The gather workload is the bench's full-rate 64-view run. The shift
# workload shifts random scan data at 25 MHz, which the shift mode's 40 ns
# clock signs off.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvi_region/func.sdc"]
vars = { CORE_PERIOD_NS = "8.4595" }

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
