# Garua-TRE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 13000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = "clk_fast"
modes = ["full_speed", "speed_matched", "scan_shift"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_slow"
modes = ["full_speed", "speed_matched", "scan_shift"]
period_ns = 13.038
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "cap_clk"
modes = ["full_speed", "scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "cap_clk"
modes = ["speed_matched"]
period_ns = 30.03
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "ring_clk"
modes = ["full_speed", "speed_matched", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "scan_clk"
modes = ["full_speed", "speed_matched", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Capture interface, west edge: the clock is forwarded with the data
[[timing.port]]
name = ["cap_data", "cap_valid"]
modes = ["full_speed", "speed_matched"]
input_pct = [0.0, 45.0]
against = "pin"

# Detector interface, south edge: timed against det_clk, the switched core
# clock forwarded at its own pin
[[timing.port]]
name = ["det_data", "det_dropout", "det_valid"]
modes = ["full_speed", "speed_matched"]
output_pct = [0.0, 40.0]
against = "pin"

# Marks the last beat of each window
[[timing.port]]
name = ["det_last"]
modes = ["full_speed", "speed_matched"]
output_pct = [0.0, 40.0]
against = "pin"
optional = true

[[timing.port]]
name = ["det_ready"]
modes = ["full_speed", "speed_matched"]
input_pct = [0.0, 40.0]
against = "pin"

# Register ring, west edge
[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["full_speed", "speed_matched"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["full_speed", "speed_matched"]
output_ns = [0.0, 20.0]

# Throughput: core cycles from a window's last capture beat to its last detector beat
[[goal]]
figure = "bench_window_cycles"
max = 1100

# Outline at the declared RTL freeze: the L die around the servo region
[[goal]]
figure = "die_area_um2"
max = 16575800
