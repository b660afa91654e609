# Region partition, 141.85 MHz grade: a quarter of the 567.41 MHz pixel clock of a 4256 x 2222 total frame at 60 Hz, same outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.0496
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "capture_clk*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "latency_over_window"
value = "bench_latency_cycles - bench_window_depth"
max = 11

[[goal]]
figure = "die_area_um2"
min = 2088000
max = 2163000
