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

**The RTL is repaired after release 1.0 and its layouts are not closed.**
Three faults of release 1.0 were found with legal input: a ring reset that
reverses a switch to `clk_slow` opened both clock gates, a ring reset
during a replay changed the configuration of the window in replay, and a
reset assertion could pulse the enable of an SRAM that must not be written.
Commit `5103e6b` repairs all three (busy flags in the clock switch, a core
copy of the configuration, a flop for every macro enable and write pin),
and RTL freeze is declared again there. The repaired RTL passes the
testbench with two new ring-reset runs, coverage, mutants, the four-state
and rate-switch simulations and a new check of the macro pins, each of
which fails on release 1.0 (`runs/rtl_repairs.rst`). Its partition layout
reaches setup -0.156 ns after five ECO rounds, with its flops' clock
arrivals spread 0.82 ns against the 0.6 ns allowed, so neither level of the
repaired RTL is signed off yet (its partition's sign-off run fails slack,
clocks and electrical), and no project check has run on its layouts.

**Release 1.0, the last signed-off design, is the RTL of commit `d05eb1e`.
Both its levels are signed off from one clean `make -k
signoff` of commit `2737bbe`**, which rebuilt every layout from committed
files with an empty build folder (`runs/clean_signoff.rst`). The partition
after its eighth ECO round and the top on that partition's views each end
their whole sign-off run with SIGNOFF PASS, and every project script passes
on these layouts (clock tree, flat timing, velocity loop, TopMetal2, scan
shift, floorplan, pin table) except the rate switch with delays: no switch
cuts a pulse, but the steady clock's phases fall up to 0.13 ns under the
literal half period of 4.348 ns (Open items). Both sign-off runs read the
RTL of commit `d05eb1e`. The release runs (`signoff run --release`) pass at both levels (29 and 31
checks) on a build that the clean run repeated file for file, and `make
handoff` writes the views of both levels from the clean run's sign-off runs
(`doc/release_notes.rst`).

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

The layout figures are release 1.0's and do not hold for the repaired RTL,
whose layout is open (row "Repaired RTL, partition setup"). The testbench,
macro pin, coverage and mutant rows are the repaired RTL's, from the CI run
of commit `9ad3c29` on a clean clone.
Release 1.0's figures come from the clean run of commit `2737bbe`: the whole sign-off
runs of both levels (`signoff run signoff/NAME.toml -D final=eco8 -j 8
--record`, recorded in `runs/signoff.csv`) and the project scripts that
`make -k signoff` ran on the final layouts, with the function figures from
the CI run of commit `b999904` (testbench, coverage, mutants, model tests
and directed checks). The run record is `runs/clean_signoff.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles from the last capture beat (from the flush window's end for a window that waits for one) | 1,078 and 1,078 (1,078 with gaps between windows) | testbench `workload`, `speed_matched`, `joins` |
| Testbench on RTL | every run passes | 12 of 12, the ring-reset runs chained into `speed_matched` and `config` (19 of 19 bench items) | sign-off `bench` in CI |
| Ring reset reversing a switch to `clk_slow`, every offset from 0 to 150 ns | every `det_clk` phase from one clock, every beat once | 151 resets, longest switch back 45.6 ns; release 1.0 fails (phases joined from both clocks) | testbench `ring_reset_switch` |
| Ring resets during replays at `SLICE_TH` 50, `GAINS` 0x0520 | every window equal to the model at its starting configuration | 16 of 16; release 1.0 fails from the first window computed after a reset | testbench `ring_reset_config` |
| Macro enable and write pins | driven by flops that a reset clears to 0, through AND and OR only | 18 of 18 macros; release 1.0 fails 20 pin classes | `tests/macro_pins/check_macro_pins.py` in CI |
| Repaired RTL, partition setup after five ECO rounds | slack 0 | -0.156 ns on 20 endpoints on the flow's extraction, -0.335 ns on 93 at sign-off; clock port skew 0.585 ns against 0.5 (open) | `report_timing.tcl` on round five's routed database; partition sign-off run, `-D final=eco5` |
| Window joins | every tape position once and in order | 0 lost or repeated over 304 windows at +1/256, -1/256 and 0, counts 510 to 515 | `tests/check_window_join.py` |
| Tracking, no track half a symbol off | none on any case | 0 of 2,240 track-windows under the start-up procedure (221 at the reset values) | `tests/check_tracking.py` |
| Cold starts, no track off lock | none (the tracking check's criterion) | 7 of 6,144 track-windows off lock, all in window 0 of 96 random cold starts (1,986 at the reset values); open | `tests/check_cold_start.py` |
| Velocity bridging | bridged error under 0.1 sample | 0.066 forward, 0.077 backward | `tests/check_bridge_velocity.py` |
| Four-state run | no unknown control output after reset | none, `det_last` included | `tests/xprop/run.sh`, RTL |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | no pulse cut by a switch, longest switch 49.1 ns; steady low phase at the mux output 4.337 slow and 4.341 fast ns (open) | `make rate-switch-sdf`, SDF at slow and fast |
| Partition size | about 52,000 cells | 49,238 logic cells | partition synthesis |
| Top size | about 13,000 cells | 10,471 logic cells | top synthesis |
| Partition die (`die_area_um2`, `core_area_um2`) | | 1,660.32 x 1,296.54 um (2,152,700 and 2,089,300 um2) | partition sign-off |
| Partition starting utilization | 52% | 51.9% | `tests/check_floorplan.py` in CI |
| Top die (`die_area_um2`, `core_area_um2`) | | 5,321.76 x 3,114.72 um (16,575,800 and 16,392,800 um2) | top sign-off |
| Partition setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.039 ns slow, +1.437 typical, +2.100 fast | partition sign-off |
| Partition setup, speed-matched and scan shift, slow | slack 0 | +1.866 and +6.900 ns | partition sign-off |
| Partition hold, every mode | slack 0 | +0.249 slow, +0.154 typical, +0.074 fast | partition sign-off |
| Top setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.279 ns slow, +2.283 typical, +3.187 fast | top sign-off |
| Top setup, speed-matched and scan shift, slow | slack 0 | +2.884 and +3.527 ns | top sign-off |
| Top hold, every mode | slack 0 | +0.306 slow, +0.165 typical, +0.080 fast | top sign-off |
| Clock insertion | 2.7 ns from a partition port, 5.1 ns from the block port | 2.37 and 4.09 ns (slow, late derate) | `make top-clock-tree` |
| Clock skew | 0.6 ns in a partition, 0.8 ns block-wide | 0.589 and 0.754 ns (slow, late derate) | `make top-clock-tree` |
| Velocity loop | at most 8 register stages | 8 | `make velocity-loop` |
| Flat timing across both levels | slack 0 | pass, every mode and corner | `make top-flat-timing` |
| Scan shift | every chain shifts | 11 chains a partition, 56 at the top, all pass | `tests/scan_shift/run.sh` |
| IR drop | 1.5% a level | 0.137% at the top, 0.065% in the partition | sign-off `ir` |
| Slew, capacitance, fanout, DRC, LVS, antenna, routing, grid, crossings, equivalence, gate-level runs | clean or pass | all pass at both levels, 0 DRC markers, 24 of 24 gate-level runs | sign-off, both levels |
| Antenna, stricter copy of the kit's deck on the top's merged GDS | no marker | one net over, 202.5 against 200, between two hold buffers of the top (open); 0 on the earlier layout of record, 1,576 there with the top's diodes deleted | `runs/antenna_strict.rst` |
| Coverage and mutants | 90%; 85% of 30, 70% of 20 in control | pass on the repaired RTL (top configuration), survivors 11, 97 and 101; release 1.0 passed at both levels (see Open items) | sign-off `coverage`, `mutants` in CI |
| Power, workload at the typical corner | | 67.9 mW a partition, 306.3 mW in all | sign-off `power` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** at both levels (28 and 30 checks) | whole sign-off runs |

## How the layouts closed

This section describes release 1.0's layouts, built by the eight ECO rounds
of the Makefile at commit `daa6444`. For the repaired RTL the Makefile now
lists five rounds: one and two as before, then three rounds of round eight's
steps (lead, spread bound, setup repair to 0.25 and 0.35 ns). They took
setup from -0.629 ns at the base layout to -0.156 ns, on paths from the bits
of track 3's offset shift into its offsets, and each rerouting lost about
0.28 ns of what its session read. Round five led one of those bits a
second time, which spread the flops' clock arrivals to 0.82 ns, over the
0.6 ns allowed (`runs/rtl_repairs.rst`).

For release 1.0, `make -k signoff` built the partition from the RTL to GDS and takes it
through eight ECO rounds on its routed database (`runs/partition_rebuild.rst`,
`runs/skew_closure.rst`, `runs/clean_rebuild.rst`). Rounds one and two size
the drivers that the per-track register copies left weak and repair setup
and hold against the extracted parasitics. Rounds three to six clock the
offset-update registers early and their captures late, which meets setup
but spreads the flops' clock arrivals beyond 0.6 ns at the slow corner.
Round seven takes those steps back where the paths allow it, weakening
launch buffers and strengthening or removing lag buffers. Each round
reroutes every signal net and loses 0.1 to 0.2 ns of the setup that its
session reads, so round seven alone ended 0.073 ns short at sign-off. Round
eight leads every register that launches a failing path by up to 0.4 ns,
bounds the spread again while keeping 0.15 ns on the paths it shortens, and
repairs setup to 0.25 ns. The final partition has setup +0.039 ns and its
flops 0.589 ns apart with the late derate.

The top is routed on the partition's abstract and repaired on the final
views by its ECO (three sessions and a second routing), which pulls its
latest registers to 0.66 ns after its earliest, and by a final ECO on the
routed database. The final ECO sizes up any driver over its load or slew
limit and the slowest stage of every path under 0.25 ns of setup. On round
eight's views the second routing had left the paths from `det_ready` into
the output FIFO at -0.121 ns; the final ECO sized 13 stages and the top
ends at +0.279 ns.

## Open items

- The repaired RTL (`5103e6b`) is not laid out to sign-off. Its partition
  misses setup by 0.156 ns after five ECO rounds, and the clock arrivals of
  its flops span 0.82 ns in round five's session, over the 0.6 ns limit:
  round three led the pass control's `first` register for the phase
  buffers' new enable decode, and round five led track 3's offset shift a
  second time. Its sign-off run on round five fails slack (-0.335 ns on
  93 endpoints), clocks (port skew 0.585 ns against 0.5), electrical (5
  slews up to 2.561 ns against 2.507) and record, and passes 26 checks,
  equiv, rtl, gatesim, lvs and drc among them. The top has only a
  prediction build on round one's views. No top sign-off, project check
  or rate switch with delays has run on the repaired RTL's layouts.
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
  4.337 ns at the slow corner and 4.341 ns at the fast one, `det_clk`'s
  high phase 4.297 and 4.336 ns, and the shortest phase at a clock pin
  4.218 ns (a velocity register's clock pin, slow). The rise and fall
  delays of the clock cells differ by a few ps a stage.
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
- Mutant survivors on the repaired RTL (top configuration, CI run of
  `9ad3c29`): 11 inverts a bit of the lower neighbour's phase in track 0 of
  `u_part0`, whose lower neighbour the top ties absent, so no port can show
  it, by reasoning; 97 and 101 are release 1.0's 98 and 103 below. The
  partition's run on round five leaves 0, 24 and 100 (release 1.0's 0, 23
  and 102 below), 22 (the phase buffers' read enable rising with a write,
  which the testbench cannot see at the ports and no test yet covers) and
  110 (the flop rows 512 to 514 never written, which no partition bench
  run reaches). Survivor
  24 of the first run on `5103e6b` (`KP_SHIFT` bit 2 stuck at 0 in the
  configuration copy) is caught by the `config` run's new `gains_high`
  windows. The prover of the survivors was stopped when memory ran out.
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
- Thin margins on the final layouts: partition setup +0.039 ns at the
  slow corner, its flops 0.589 ns apart against 0.6 ns, and the top's hold
  on the capture inputs +0.080 ns at the fast corner.
- The stricter antenna deck (`runs/antenna_strict.rst`), which counts a
  diode only on the layers it joins, flags one net of the final top: from
  `hold12661` to `hold12323`, two delay cells of the hold repair, with a
  cumulative ratio of 202.5 against 200 and no diode. Sign-off's antenna
  check and the kit's deck pass it, since they count the driver's
  diffusion.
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
macro pin check, the four-state and rate-switch simulations, the partition through global
placement, the top through placement with the floorplan check, and the early
sign-off of both levels.

| Command | Result |
|---|---|
| `make -k signoff` | both levels rebuilt to GDS where their inputs changed, the whole sign-off of each with `--record`, then the project scripts on the final layouts, the rate switch with delays and the pin table (about seven hours on 15 cores for release 1.0; on the repaired RTL the partition's sign-off fails at round five) |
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
