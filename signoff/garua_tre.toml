include = "signoff/garua_tre.limits.toml"
design = "designs/garua_tre.json"
patience = 6

# The partition's last ECO round (PARTITION_ECO_ROUNDS in the Makefile, which
# passes it to every run it starts)
[vars]
final = "eco4"

[files]
synth = "build/garua_tre/results/ihp-sg13g2/garua_tre/base/1_2_yosys.v"
odb = "build/garua_tre/results/ihp-sg13g2/garua_tre/base/6_final.odb"
gds = "build/garua_tre/results/ihp-sg13g2/garua_tre/base/6_final.gds"

# Modes
[[mode]]
name = "full_speed"
sdc = ["constraints/garua_tre/full_speed.sdc"]

[[mode]]
name = "speed_matched"
sdc = ["constraints/garua_tre/speed_matched.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/garua_tre/scan_shift.sdc"]

# det_clk forwards the switched core clock, so it has the core clock's
# period and uncertainty in each mode (specification, Clocks and modes)
[[timing.clock]]
name = "det_clk"
modes = ["full_speed"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "det_clk"
modes = ["speed_matched"]
period_ns = 13.038
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "det_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Drivers and loads
[[timing.port]]
name = ["clk_fast", "clk_slow", "scan_clk", "cap_clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Outside shift, scan_out carries a functional flop to the pin on the
# detector pins' budget
[[timing.port]]
name = ["scan_out"]
modes = ["full_speed", "speed_matched"]
output_pct = [0.0, 40.0]

# In scan_shift every port is timed on scan_clk, with 40% of its period
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tre_partition"
lef = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/tre_partition.lef"
gds = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/6_final.gds"
lib = { slow = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/tre_partition_slow.lib", typical = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/tre_partition_typ.lib", fast = "build/tre_partition/results/ihp-sg13g2/tre_partition/$final/tre_partition_fast.lib" }

# Clock-domain crossings
# In scan mode every reset synchronizer hands its port reset straight to the
# domain, so the entry for scan_shift comes first and the reset entry covers
# the functional modes.
[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["core_rst_n", "cap_rst_n", "ring_rst_n"]
reason = "In scan mode the reset synchronizers pass the port resets straight to their domains, so that the tester holds every register in reset directly and the synchronizer flops shift like any other (specification, Scan)"

[[crossing]]
scheme = "reset"
modes = ["full_speed", "speed_matched"]
from = ["core_rst_n", "cap_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_capture_reset_sync.stage1", "u_capture_reset_sync.stage2", "u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_capture.u_held0_sync.stage1", "u_capture.u_held0_sync.q", "u_capture.u_held1_sync.stage1", "u_capture.u_held1_sync.q"]
reason = "Each port reset asserts at once and is released through two flops of its own domain. The capture port reset also clears capture's two held synchronizers, so that a capture reset never leaves a stale held level."

[[crossing]]
scheme = "other"
from = ["u_ring_node.rate_slow", "u_clock_switch.fast_busy", "u_clock_switch.slow_busy"]
to = ["u_clock_switch.fast_meta", "u_clock_switch.slow_meta", "u_clock_switch.fast_busy", "u_clock_switch.slow_busy"]
reason = "Glitch-free clock switch: each side's first enable stage and busy flag take the rate select and the other side's busy flag, which is high while either of that side's two enable stages is high, so a side starts to enable only once the other has no enable in either stage, also when a ring reset reverses a switch half way. Two stages on the falling edge of each clock; the rate-switch test checks 20 switches under traffic and the ring_reset_switch run reverses a switch at every offset from 0 to 150 ns (design review R9)."

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.full", "u_capture.older", "u_capture.fresh", "u_capture.overrun_toggle", "u_capture.alive", "u_sequencer.held", "u_sequencer.flush_done", "u_register_core.acknowledge", "u_register_core.alive", "u_ring_node.hold", "u_ring_node.request", "u_ring_node.flush", "u_clock_switch.slow_enable"]
reason = "Levels and a toggle that change at most once per handshake, each through a two-flop synchronizer: buffer full and held (the level handshake of the sample buffers), the older-buffer and fresh marks that capture sets before the full flag rises and holds while it is high, the overrun toggle, the domains' alive flags, the ring request and acknowledge toggles, the flush request and its answer (a four-phase level handshake), HOLD and the clock switch's slow enable for STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.register_select", "u_ring_node.path_address", "u_ring_node.path_select", "u_register_core.read_data"]
reason = "Two-phase toggle handshake: the ring node holds select and address from its request toggle until the synchronized acknowledge toggle, and the register core holds read data from its acknowledge toggle until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.slice_th", "u_ring_node.drop_lo", "u_ring_node.drop_hi", "u_ring_node.kp_shift", "u_ring_node.ki_shift", "u_ring_node.off_shift"]
to = ["u_config_copy.stage1"]
reason = "Configuration registers 0x008 to 0x00B pass a two-flop synchronizer bit by bit. The core's copy takes them only while no window is replayed and two samples in a row agree, so a value caught in the middle of a write or a ring reset never reaches the copy, and a window runs throughout at the copy it started with (ring_reset_config run)."

[[crossing]]
scheme = "other"
modes = ["full_speed", "speed_matched"]
from = ["u_part*.scan_out", "u_capture.*", "u_ring_node.*"]
to = ["scan_out"]
reason = "Outside shift, scan_out shows the last flop of each chain, which has no function there; the chains are timed on scan_clk in scan_shift. The capture and ring chains end on whichever of their flops the stitch puts last, which follows the placement, so both domains are named here; only a chain's last flop reaches scan_out."

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Throughput figure from the bench's sustained workload
[power]
workload = "test=workload"
