# Pyramid engine, speed grade at 133 MHz: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size at two lanes, as stepping A
cells = 38500

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets, functional mode, as stepping A: the neighbours' wires and pins are A's
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ftw_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fte_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# All six levels of a 1024 x 1024 frame, from the first pixel, at two lanes
[[goal]]
figure = "bench_frame_cycles"
max = 1200000

# Stepping A's outline, so that the grade drops into A's place on the chip
[[goal]]
figure = "die_area_um2"
max = 3483000
