# Garua-TRE

Garua-TRE is the timing-recovery replay engine of an enterprise tape drive
controller, in IHP SG13G2 at 115 MHz. When a data set fails to decode, it
replays the stored samples of all 16 tracks, runs a forward and a backward
timing loop over each 512-sample window, and sends every track's sample
re-timed at the smoothed phase, with a dropout flag, to the detector. Four
copies of one hardened partition (`tre_partition`, four tracks and four SRAMs
each) sit in an L-shaped top (`garua_tre`) around the servo controller, with
two more SRAMs at the top.

![Routed top level](runs/garua_tre_routed.png)

**The repaired RTL is not signed off.** Three faults of release
1.0 were found with legal input: a ring reset that reverses a switch to
`clk_slow` opened both clock gates, a ring reset during a replay changed
the configuration of the window in replay, and a reset assertion could
pulse the enable of an SRAM that must not be written. Commit `5103e6b`
repairs all three (busy flags in the clock switch, a core copy of the
configuration, a flop for every macro enable and write pin), and RTL
freeze is declared again there. The repaired RTL passes the testbench with
two new ring-reset runs, coverage, mutants, the four-state and rate-switch
simulations and a new check of the macro pins, each of which fails on
release 1.0 (`runs/rtl_repairs.rst`). Its partition was laid out again from
synthesis, which now keeps the per-track configuration copies that it used
to merge, and closed in four ECO rounds that read sign-off's extraction and
keep the wires of every net they do not touch (`runs/repaired_layout.rst`).
That partition has a whole sign-off run that ends in SIGNOFF PASS (29
checks), and a rebuild from an empty build folder reproduces it bit for
bit. The top does not: the top of record, whose whole sign-off run ends in
SIGNOFF PASS (30 checks), was placed, given its clock tree and routed on
the partition's round-three views, which the flow no longer writes, so the
flow now places a different top on round four's views. That top failed
its first whole sign-off run (two capture inputs short of hold at the fast
corner, one clock ramp over 150 ps) and then the block-wide clock skew
check (0.818 ns against 0.8). The top's final ECO now buffers a slow clock
pin, puts delay cells on inputs short of hold and takes a second buffer
out ahead of the register root (commit `699bbd6`). On the rebuilt top with
that final ECO, run in trial variants of the rebuild's folder, sign-off's
slack, clocks and electrical checks pass (setup +0.441 ns, hold +0.079 ns),
block-wide skew is 0.775 ns, and flat timing, velocity loop, TopMetal2,
scan shift, floorplan and pin table pass, with the rate switch with delays
a listed miss as before (`runs/rebuilt_top.rst`). In the clean run of `699bbd6` the same top's whole sign-off run passes 29 checks, DRC and LVS among them, and fails only `levels`, because that run's partition sign-off failed for memory (Open items). The design counts as signed off only when one
`make -k signoff` from a clean checkout of one commit gives SIGNOFF PASS at
both levels and the project scripts pass on its layouts; no such run has
reached its end on this flow (Open items).

**Release 1.0 is the RTL of commit `d05eb1e`**, signed off from one clean
`make -k signoff` of commit `2737bbe` (`runs/clean_signoff.rst`), with
release runs at both levels and hand-off views (`doc/release_notes.rst`).
The current flow does not rebuild its layouts: its partition's eight ECO
rounds are in the Makefile at commit `daa6444`, and the five rounds first
tried on the repaired RTL at commit `9f76908`.

The RTL was reopened after the first sign-off for window joins (each window
gives one beat for each tape position in its span, 510 to 515 beats, framed
by `det_last`), 4 interpolator taps and per-track copies of the registers
that launched the first layout's last setup misses. A cold start near a
speed offset of 1/256 locked some tracks half a symbol off at the reset
slicer threshold. The specification now gives a start-up procedure
(`SLICE_TH` at 0.55 of the signal level and `GAINS` 0x0520 before a data
set) under which the tracking and bridge checks pass; no RTL changed for it.

![Routed partition](runs/tre_partition_routed.png)

## Targets and results

Layout figures come from the whole sign-off runs of the repaired RTL's
layouts of record, built stage by stage in one build folder by the flow of
commit `d9615bd` (`signoff run signoff/NAME.toml -D final=eco4 -j 8
--record`, recorded in `runs/signoff.csv`): the partition after its fourth
ECO round, which the current flow rebuilds bit for bit, and the top placed
and routed on round three's views and taken through its ECO and final ECO
(with the register root advance) on round four's, which the current flow
does not rebuild. The top's rows and the project-script rows therefore
describe a layout that the repository cannot make again (Open items). The
testbench, coverage and mutant rows come from the same runs, and the
project-script rows from runs on the same layouts and sign-off folders.
The model rows are from the CI run of commit `b999904`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles from the last capture beat (from the flush window's end for a window that waits for one) | 1,078 and 1,078 (1,078 with gaps between windows) | testbench `workload`, `speed_matched`, `joins` |
| Testbench on RTL | every run passes | 12 of 12, the ring-reset runs chained into `speed_matched` and `config` (19 of 19 bench items at the top, 16 of 16 in the partition's run) | sign-off `bench` at both levels |
| Ring reset reversing a switch to `clk_slow`, every offset from 0 to 150 ns | every `det_clk` phase from one clock, every beat once | 151 resets, longest switch back 45.6 ns; release 1.0 fails (phases joined from both clocks) | testbench `ring_reset_switch` |
| Ring resets during replays at `SLICE_TH` 50, `GAINS` 0x0520 | every window equal to the model at its starting configuration | 16 of 16; release 1.0 fails from the first window computed after a reset | testbench `ring_reset_config` |
| Macro enable and write pins | driven by flops that a reset clears to 0, through AND and OR only | 18 of 18 macros; release 1.0 fails 20 pin classes | `tests/macro_pins/check_macro_pins.py` in CI |
| Window joins | every tape position once and in order | 0 lost or repeated over 304 windows at +1/256, -1/256 and 0, counts 510 to 515 | `tests/check_window_join.py` |
| Tracking, no track half a symbol off | none on any case | 0 of 2,240 track-windows under the start-up procedure (221 at the reset values) | `tests/check_tracking.py` |
| Cold starts, no track off lock | none (the tracking check's criterion) | 7 of 6,144 track-windows off lock, all in window 0 of 96 random cold starts (1,986 at the reset values); open | `tests/check_cold_start.py` |
| Velocity bridging | bridged error under 0.1 sample | 0.066 forward, 0.077 backward | `tests/check_bridge_velocity.py` |
| Four-state run | no unknown control output after reset | none, `det_last` included | `tests/xprop/run.sh`, RTL |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | no pulse cut by a switch, longest switch 49.2 ns; steady low phase at the mux output 4.336 ns slow and 4.342 fast (open) | `make rate-switch-sdf`, SDF at slow and fast |
| Partition size | about 52,000 cells | 49,921 logic cells (per-track configuration copies kept) | partition synthesis |
| Top size | about 13,000 cells | 10,762 logic cells | top synthesis |
| Partition die (`die_area_um2`, `core_area_um2`) | | 1,660.32 x 1,296.54 um (2,152,700 and 2,089,300 um2) | partition sign-off |
| Partition starting utilization | 52% | 53.1%, the die held to its outline at RTL freeze (open) | `tests/check_floorplan.py` in CI |
| Top die (`die_area_um2`, `core_area_um2`) | | 5,321.76 x 3,114.72 um (16,575,800 and 16,392,800 um2) | top sign-off |
| Partition setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.065 ns slow, +1.343 typical, +2.041 fast | partition sign-off |
| Partition setup, speed-matched and scan shift, slow | slack 0 | +1.709 and +5.686 ns | partition sign-off |
| Partition hold, every mode | slack 0 | +0.212 slow, +0.147 typical, +0.076 fast | partition sign-off |
| Top setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.381 ns slow, +2.240 typical, +3.157 fast | top sign-off |
| Top setup, speed-matched and scan shift, slow | slack 0 | +2.836 and +3.547 ns | top sign-off |
| Top hold, every mode | slack 0 | +0.131 slow, +0.077 typical, +0.040 fast | top sign-off |
| Clock insertion | 2.7 ns from a partition port, 5.1 ns from the block port | 2.456 and 4.253 ns (slow, late derate) | `make top-clock-tree` |
| Clock skew | 0.6 ns in a partition, 0.8 ns block-wide | 0.529 ns in each partition, 0.736 ns block-wide (slow, late derate) | `make top-clock-tree` |
| Velocity loop | at most 8 register stages | 8 | `make velocity-loop` on the final netlists |
| Flat timing across both levels | slack 0 | pass, every mode and corner (worst setup +0.807 ns slow into a scan output, worst hold +0.142 ns fast, `u_capture.smp_data[3]` into `u_part0`) | `make top-flat-timing` |
| Scan shift | every chain shifts | 11 chains a partition, 56 at the top, all pass | `tests/scan_shift/run.sh` on the final netlists |
| Floorplan, TopMetal2 spacing, pin table | held on the final layouts | 33 floorplan checks pass (utilization reported, 62.6% after routing), TopMetal2 pass, 495 pins as in `doc/garua_tre_pins.csv` | `tests/check_floorplan.py --final`, `make top-topmetal2 pin-order-check` |
| IR drop | 1.5% a level | 0.172% at the top, 0.094% in the partition | sign-off `ir` |
| Slew, capacitance, fanout, DRC, LVS, antenna, routing, grid, crossings, equivalence, gate-level runs | clean or pass | all pass at both levels, 0 DRC markers, 24 of 24 gate-level runs at each | sign-off, both levels |
| Antenna, stricter copy of the kit's deck on the top's merged GDS | no marker | 6 gates on 3 nets at cumulative ratios of 201.3 to 202.0 against 200, with no diode (open); sign-off's check and the kit's deck pass them | `runs/antenna_strict.rst`, run on the final top |
| Coverage and mutants | 90%; 85% of 30, 70% of 20 in control | pass at both levels: partition 90% and 95% in control (survivors 0, 22, 24 and 100), top 100% and 90% in control (survivors 97 and 101) | sign-off `coverage`, `mutants` |
| Power, workload at the typical corner | | 67.0 mW a partition, 305.0 mW in all | sign-off `power` |
| Sign-off | SIGNOFF PASS from one clean `make -k signoff` | not signed off: no clean run has reached its end. Partition SIGNOFF PASS (29 checks) on the layout that the flow rebuilds bit for bit; the top that the flow builds has no verdict (the top of record's 30-check pass is on a layout that the flow no longer builds) | whole sign-off runs |

## How the layouts closed

`make -k signoff` builds the partition from the RTL to GDS and takes it
through four ECO rounds on its routed database (`runs/repaired_layout.rst`).
Synthesis keeps the per-track copies of the configuration registers, which
Yosys used to fold into one register per bit; that register then fanned
out to the offset updates of all four tracks and launched the worst paths
of every earlier layout. Each ECO round reads sign-off's own extraction of
the layout before it, so that its session starts at the slack that sign-off
reads. It leads the registers that launch failing paths and lags the
endpoints that miss, each by about one clock buffer, and moves any flop
that ends up more than 0.54 ns before the latest one back onto a leaf of its
own tree. It then sizes drivers for slew, load and setup, adds hold cells,
and routes again only the nets that it touched, so the rest keep the wires
that the extraction read. The rounds took setup from -0.920 ns at the base
layout to -0.024, +0.051, +0.050 and +0.065 ns at sign-off's extraction.
Earlier flows routed every net again in each round and let the repair swap
pins, and each round lost 0.1 to 0.45 ns of what its session read.

The top is routed on the partition's abstract and repaired on the final
views by its ECO (three sessions and a second routing), which pulls its
latest registers to 0.66 ns after its earliest, and by a final ECO on the
routed database. The final ECO sizes up any driver over its load or slew
limit (holding sizable drivers to 570 fF while it sizes) and the slowest
stage of every path under 0.25 ns of setup, buffers a partition output
that drives a slew miss, and routes again only the nets that it touched.
On routing, the top's registers came out 0.17 ns after the partitions'
mean arrival, and its latest register 0.897 ns after the partitions'
earliest flop. The final ECO therefore first takes one buffer out of the
delay chain ahead of the register root, which moves every top register
0.1 ns earlier, and brings the two velocity SRAMs' clock pins back to
0.3 ns ahead of the registers' mean (`runs/block_skew.rst`). On round
four's views it then sized six stages for setup and buffered `u_part3`'s
`perr_sum[2]`, and the top ends at +0.381 ns of setup and +0.040 ns of
hold at the fast corner (a capture input).
That is the top of record, made with one buffer out. The top that the
flow now places on round four's views needs more: the committed final ECO
takes two buffers out, buffers a top register's clock pin whose ramp is
over 0.15 ns at the slow corner, and puts delay cells on register and
macro inputs under 0.1 ns of hold at the fast corner
(`runs/rebuilt_top.rst`).

## Open items

- The repaired RTL is not signed off. No `make -k signoff` from a clean
  checkout has reached its end on this flow. A rebuild from an empty build
  folder (`runs/repaired_rebuild.rst`) gives the partition of record bit
  for bit, but places the top on round four's views, where the top of
  record was placed, given its tree and routed on round three's. That
  rebuilt top failed sign-off on hold at two capture inputs and one clock
  ramp, and the clock-tree check on block-wide skew; the final ECO's
  changes of commit `699bbd6` clear all three in trial runs on it
  (`runs/rebuilt_top.rst`), which reuse the rebuild's folder and so do not
  count as the clean run. A `make -k -j2 signoff` of `699bbd6` from an
  empty build folder rebuilt the partition bit for bit and the same top,
  but its partition sign-off run failed when the kernel ended the `rtl`
  check's Yosys for memory, since a trial run shared the machine, so it
  cannot stand as the clean run; the next one needs the machine to itself
  (about four hours to the end of the top's build, then the top's sign-off
  run and the project scripts). The layouts of record stay the
  ones described above until a clean run passes. Block-wide skew on the
  rebuilt top is 0.775 ns, the top's own spread from the velocity SRAMs'
  clock pins to its latest FIFO registers, 25 ps under the limit.
- Partition starting utilization is 53.1% against the 52% target. The die
  is held to its outline at RTL freeze (the `die_area_um2` goal of the
  limits), while synthesis now keeps the per-track configuration copies
  (96 registers and their decode, 1.5% more placed area); at 52% the die
  would be 1,660.32 x 1,315.44 um, over that goal.
- Weaknesses of the new tests. On release 1.0 the switch test fails on the
  `det_clk` phase checks alone (2 to 6 of 151 resets a seed); no lost beat
  was seen there. A reset that falls exactly on a clock edge is ordered by
  the simulator. The configuration test keeps one configuration for all
  rounds and writes only while the core is idle, so a write that lands
  between the copy's two samples is not exercised. The macro pin check
  reads the RTL, not the netlists, accepts a constant of either value, and
  does not tie a flop's reset to the macro's domain.
- The busy flags close the switch to a reversed select, but a select that
  changes within a flop's resolution time of both sides' sampling edges
  still rests on the synchronizers resolving, as any two-flop synchronizer
  does.
- No testbench run measures a window that waits for a flush window, which
  ends 1,137 core cycles after its own last capture beat (the bound counts
  from the flush window's end).
- Rate switch with SDF delays on the final netlists: no pulse is cut by a
  switch and every beat is taken once, but an ideal 50% pad clock leaves
  steady phases under the literal 4.348 ns. The mux output's low phase is
  4.336 ns at the slow corner and 4.342 ns at the fast one, `det_clk`'s
  high phase 4.294 and 4.335 ns, and the shortest phase at a clock pin
  4.193 ns (a velocity SRAM's clock pin, slow). The rise and fall delays of
  the clock cells differ by a few ps a stage.
- Start-up procedure: the threshold must follow the signal level (the
  tracking check passes from 0.50 to 0.62 of the level), and the block does
  not measure the level. The cold-start check (`tests/check_cold_start.py`,
  96 fresh data sets at random phases, offsets within 1/256 and levels from
  60 to 120) finds 7 of 6,144 track-windows off lock, all in the first
  window while the loops acquire; it is a listed miss in `signoff/pending`.
  The later windows of those starts are locked, but a track that starts
  close to half a symbol off, even at zero speed offset, can stay off lock
  through the second window, and rarely into the third.
  The testbench runs every case at its own
  configuration, so no RTL run applies the procedure. Kept for tracking,
  `KI_SHIFT` 2 gives `offset_plus` 5 dropout flags far from any dropout.
- Mutant survivors on the repaired RTL. The partition's sign-off run on
  round four leaves 0, 24 and 100 (release 1.0's 0, 23 and 102 below) and
  22, the phase buffers' read enable rising with a write. The macro then
  writes through to its output, and only a path read that meets a pass
  write on the same bank could carry that word to `reg_rdata`; a path read
  always goes to the bank that the pass does not use, so no port can show
  it, by reasoning and by a probe that counted 0 such meetings in all 12
  runs (not a proof). Survivor 110 (flop row 514 of bank 0 never written)
  is now caught by the ring run, which also holds a 515-beat window
  replayed in bank 0. The top's sign-off run leaves 97 and 101, release
  1.0's 98 and 103 below; its prover of the survivors stopped when the
  kernel ended Yosys (exit -9), so they were not tried for equivalence.
  Survivor 24 of the first run on `5103e6b` (`KP_SHIFT` bit 2 stuck at 0
  in the configuration copy) is caught by the `config` run's `gains_high`
  windows.
- Mutant survivors of release 1.0. The partition's sign-off run leaves 0, 23
  (`saved_decision` never reset), 96 (a phase bank read during its writes)
  and 102 (saves on every forward tick); 23, 96 and 102 change no port by
  the reasoning in `runs/skew_closure.rst`, and 0 (the phase saturation
  bound) is reached by no test. In the top's runs, 27 (a slice-threshold bit
  stuck at 0) is now caught by the `config` run's threshold cases; 8 (the
  sample buffer read enabled on tail reads), 98 (`u_part2`'s lower
  neighbour-present input stuck at 1, which the top ties to 1) and 103 (the
  overrun synchronizer's first stage inverted, whose only extra edge falls
  in the settle time after a core reset) change no port by the reasoning in
  `runs/skew_closure.rst`, which is not a proof; the top's sign-off proof of
  its survivors was stopped when memory ran out.
- Thin margins on the final layouts: partition setup +0.065 ns at the
  slow corner and hold +0.076 ns at the fast one, the partition's flops
  0.530 ns apart in its last session against 0.6 ns, the top's hold on the
  capture inputs +0.040 ns at the fast corner, and its hold into the
  velocity SRAMs' inputs +0.045 ns there (+0.132 ns before the register
  root advance, which took the SRAMs' clock lead from 0.45 to 0.25 ns).
- The stricter antenna deck (`runs/antenna_strict.rst`), which counts a
  diode only on the layers it joins, flags 6 gates of the final top at
  (769.6, 1493.7), (910.7, 1467.4) and (211.1, 1045.7) um, two gates a net,
  with cumulative ratios of 201.3 to 202.0 against 200 and no diode (30.7
  minutes, 8 threads), and again on the layout after the register root
  advance. Sign-off's antenna check and the kit's deck pass them, since
  they count the driver's diffusion. They are the inputs of two hold delay
  cells (`hold12544`, `hold12380`) and of one mux (`_12810_`); no diode
  was added.
- The top's ECO sessions load the slow and fast corners together, which
  mixes the latency of the generated clock `det_clk`. They leave the
  detector outputs to sign-off, which judges them one corner at a time, and
  the final ECO reads the paths from `det_ready` at the slow corner alone.

Every open item of a check with its figure is in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Building and testing

The test command is `make ci`. It runs lock, design, testbench, coverage and
mutants through `signoff`, the model's tests and directed checks, the
macro pin check, the four-state and rate-switch simulations, the partition
through global placement, the top through placement with the floorplan
check, and the early sign-off of both levels. It took 48 minutes for
commit `9a1f5f0` on this machine (`.ci/run` in a clean clone).

| Command | Result |
|---|---|
| `make -k signoff` | both levels rebuilt to GDS where their inputs changed, the whole sign-off of each with `--record`, then the project scripts on the final layouts, the rate switch with delays and the pin table (seven hours on 15 cores for release 1.0; under `make -k -j2 signoff` the current flow reached the top's sign-off run in 2 hours 31 minutes from an empty folder, with the partition's sign-off beside the top's build, but has not run clean to the end, see Open items) |
| `make handoff` | hand-off views of both levels from their sign-off runs, with a manifest (not committed) |
| `make pin-table pin-order-check` | the top's pin table written from, and checked against, the final layout |
| `make partition-eco partition-eco-views` | partition routed, its ECO rounds (`PARTITION_ECO_ROUNDS`), GDS and one timing view a corner |
| `make top-route top-eco` | top routed on the partition's views, its ECO and final electrical ECO, GDS |
| `make top-picture` | layout picture of the final top (copied to `runs/garua_tre_routed.png`) |
| `make top-checks scan-shift rate-switch-netlist` | clock tree, flat timing, velocity loop, TopMetal2, scan shift and rate switch on the final layouts |
| `make partition-place` | partition synthesized, floorplanned and placed |
| `make top-place` | top placed with the partition's view |
| `make top-ci` | floorplan and scan targets held on both levels |
| `python3 tests/gen_cases.py` | test cases regenerated from the reference model |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking top testbench |
| `model/` | Python reference model and signal generator |
| `tests/` | directed checks, simulation scripts and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan, power grid, scan and clock scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run records and layout pictures |
