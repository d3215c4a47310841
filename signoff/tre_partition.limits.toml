# Garua-TRE partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["full_speed"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["speed_matched"]
period_ns = 13.038
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "cap_clk"
modes = ["full_speed"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "cap_clk"
modes = ["speed_matched"]
period_ns = 30.03
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "cap_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Outline at the declared RTL freeze: the die that 52% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 2152700
