include = "signoff/tre_partition.limits.toml"
design = "designs/tre_partition.json"
patience = 3

# The partition's last ECO round (PARTITION_ECO_ROUNDS in the Makefile, which
# passes it to every run it starts)
[vars]
final = "eco4"

[files]
# Synthesis from the base flow; the layout after its last ECO round
synth = "build/tre_partition/results/ihp-sg13g2/tre_partition/base/1_2_yosys.v"
odb = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/6_final.odb"
gds = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/6_final.gds"

# Modes
[[mode]]
name = "full_speed"
sdc = ["constraints/tre_partition/full_speed.sdc"]

[[mode]]
name = "speed_matched"
sdc = ["constraints/tre_partition/speed_matched.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tre_partition/scan_shift.sdc"]

# Port budgets: the partition keeps 40% of each period, the top 60%
[[timing.port]]
name = ["core_clk", "cap_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's velocity buffer, which the testbench of the partition simulates
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
