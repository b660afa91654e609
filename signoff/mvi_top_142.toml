include = "signoff/mvi_top_142.limits.toml"
design = "designs/mvi_top_142.json"
# The top's DRC took over half an hour in its first sign-off run.
patience = 4
name = "mvi_top_142$variant"

# 141.85 MHZ GRADE
# The top that make builds in build/mvi_top_142 over the grade's partition,
# at a core period of 7.0496 ns.

# VARIANTS
# The plain run takes the gather workload. The shift workload is the
# variant -D variant=-shift -D power_mode=shift -D workload=test=shift
# -D power_from=shift_start_ns -D power_to=shift_end_ns (make signoff),
# whose partitions count with the power of the partition's own shift run.
# stage and region_views name other databases and views of the flow, for
# checks that can run before the final ones exist (-D stage=7_detail_place
# -D region_views=build/mvi_top_142/interim).
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"
stage = "final"
region_views = "build/mvi_region_142/views"

[files]
synth = "build/mvi_top_142/synth.v"
odb = "build/mvi_top_142/$stage.odb"
gds = "build/mvi_top_142/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "gen_scan_lockup*.u_lockup_latch.u_cell/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are put in before the power grid and the chains are stitched after global placement; the stitcher moves each top lockup latch's input from scan_in to the last register of its segment, so that input is held low in both netlists, as the latch feeds only the partitions' scan_in pins, which no register reads while scan_en is low"

[[allow]]
what = "latch"
names = ["gen_scan_lockup*.u_lockup_latch.u_cell"]
reason = "each top scan segment ends in a lockup latch (sg13g2_dllrq_1, open while core_clk is low), which is closed while the clock is high, so a bit launched at a rising edge reaches partition 0 only after that edge, whatever the skew between them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable fields (SLANT, REGION_PHASE) end at bit 21, and unlisted bits ignore writes, so synthesis removes the held copies of write data bits 31 to 22"

# PARTITIONS
[[macro]]
name = "mvi_region"
lef = "$region_views/mvi_region.lef"
lib = { slow = "$region_views/mvi_region_slow.lib", typical = "$region_views/mvi_region_typ.lib", fast = "$region_views/mvi_region_fast.lib" }
gds = "build/mvi_region_142/final.gds"
report = "build/signoff/mvi_region_142$variant/report.json"

# CROSSINGS
# The partitions take rst_core_n unsynchronized and release it through their
# own u_reset, which the partition's run holds to the reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_region*.rst_n"]
modes = ["func"]
reason = "each partition synchronizes rst_n itself in u_reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizers u_core_reset_sync (core_clk), u_reg_reset_sync and u_core_reg_reset_sync (reg_clk); the assertion of the last clears the register port's acknowledge synchronizer at any time, which the ack_level entry covers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses both synchronizers, so the ports drive the register resets directly as scan inputs, timed with the 10 ns budget of the test modes"

[[crossing]]
scheme = "reset"
from = ["rst_test_n"]
reason = "asserted asynchronously and released through u_test_clocking.u_test_reset_sync, which stays in use in test mode because the divider is not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["request_level"]
reason = "request level of the register port, from reg_clk into u_reg_file.u_request_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ack_level"]
reason = "acknowledge level of the core, from core_clk into u_reg_port.u_ack_sync on reg_clk, which a core reset also clears asynchronously; its output reaches reg_ack, a single register, which rises at that edge or once the core has served the access again, and the start of a request (request_level and the hold registers), on which the clear has no effect: start needs request_level and reg_ack low while ack_sync is 1 only when one of them is high, since reg_ack stays high until ack_sync falls and the core drops its acknowledge within three core_clk cycles of a register port reset, before u_reg_reset_sync releases the front end, at least one reg_clk period after the reset ends; reg_rdata loads on request_level, reg_req and reg_ack alone"

[[crossing]]
scheme = "qualified"
from = ["hold_we", "hold_addr", "hold_wdata"]
reason = "held in reg_clk from the request until the next one and not reset, so a register port reset leaves them steady; loaded in core_clk through u_capture_gate once the synchronized request is seen, within three core_clk cycles of the request level, and a new request starts at least two reg_clk cycles after a register port reset ends"

# The stitcher can end a top scan segment on a reg_clk register, which then
# reaches the segment's lockup latch on core_clk. In function the latch only
# feeds the partitions' scan_in, which scan_en 0 deselects, and in test mode
# both clocks are phase 0. The from list follows the final stitching.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["gen_scan_lockup*.u_lockup_latch.u_cell"]
modes = ["func"]
reason = "scan path only, unused in function because scan_en deselects it at the partitions, and on one clock (phase 0) in test mode"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "loaded in core_clk in the cycle before the acknowledge rises and not reset, so steady until the next access, a core reset included; loaded into reg_rdata in every reg_clk cycle of an access until reg_ack rises, on an enable of reg_clk registers and reg_req that a core reset does not change, and valid from the edge at which reg_ack rises, which needs the synchronized acknowledge, at least one reg_clk cycle after read_data is steady"

# POWER
# The gather workload is the bench's full-rate run. The shift workload
# shifts random scan data at 25 MHz. Each rail is fed from the chip ring at
# six points on its outermost TopMetal2 straps, north and south, at W/6,
# W/2 and 5W/6.
# The points are copied from build/mvi_top_142/reports/power_sources.txt, which
# the power grid stage writes, because this file must be readable before
# anything is built. They move whenever the partition's size does, so
# scripts/check_final.tcl fails when they differ from that report or miss
# the final straps.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal2", 853.68, 2532.71], ["TopMetal2", 2561.04, 2532.71], ["TopMetal2", 4268.40, 2532.71], ["TopMetal2", 853.68, 37.91], ["TopMetal2", 2561.04, 37.91], ["TopMetal2", 4268.40, 37.91]]
sources.VSS = [["TopMetal2", 853.68, 2494.91], ["TopMetal2", 2561.04, 2494.91], ["TopMetal2", 4268.40, 2494.91], ["TopMetal2", 853.68, 75.71], ["TopMetal2", 2561.04, 75.71], ["TopMetal2", 4268.40, 75.71]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvi_top/func.sdc"]
vars = { CORE_PERIOD_NS = "7.0496" }

[[mode]]
name = "shift"
sdc = ["constraints/mvi_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mvi_top/capture.sdc"]

# PORT BUDGETS
# The phase 0 marker's own output budget of 5 ns in every mode is a locked
# limit.

# The scan ports carry no data in function. They get a quarter of the core
# period, the share that the 10 ns shift budget takes of the 40 ns phase.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]
