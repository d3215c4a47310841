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

The first design was signed off at both levels (SIGNOFF PASS, commit
`eb6ec98`), but three directed checks of its algorithm failed: a steady
speed offset lost or repeated tape positions at every window join, and with
3 interpolator taps some tracks locked half a symbol off. The RTL was
therefore reopened after that freeze for three reasons, each named in its
commit: window joins (each window now gives one beat for each position in
its span of the tape, 510 to 515 beats, framed by the new output
`det_last`), 4 taps (the planned value), and per-track copies of the
registers that launched the first layout's last setup misses. The detector
bus is now timed against `det_clk` at its own pin.

**The partition is signed off on this RTL; the top is not.** The new RTL
passes its testbench (12 runs), coverage, mutants, the model's tests and the
window-join check. The partition was rebuilt from an empty build, taken
through six ECO rounds, and its whole sign-off run ends SIGNOFF PASS with 28
checks (recorded in `runs/signoff.csv`). The top was routed and taken through
its ECO on the partition's round-four views; its hold on the detector bus,
its whole sign-off run and the project scripts on the final layouts are the
next work. RTL freeze has not been declared again.

![Routed partition](runs/tre_partition_routed.png)

## Targets and results

Figures for the current RTL come from the CI run of commit `514fc3b`
(testbench, coverage, mutants, model tests), from the partition's whole
sign-off run on its sixth ECO round (`build/signoff/tre_partition`, the
configurations of commit `514fc3b`, `signoff run signoff/tre_partition.toml
-D final=eco6 -j 10 --record`) and from the flow runs recorded in
`runs/partition_rebuild.rst`. Rows marked *previous layout* are from the
sign-off of commit `eb6ec98` on the earlier RTL and do not describe this
one; they stay until the new layouts are measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles | 1,078 and 1,078 (1,078 with gaps between windows) | testbench `workload`, `speed_matched`, `joins` |
| Testbench on RTL | every run passes | 12 of 12 | CI `bench`, both levels |
| Coverage | 90% lines and branches | pass | CI `coverage` (top's bench) |
| Mutants | 85% of 30, 70% of 20 in control | pass | CI `mutants` |
| Window joins | every tape position once and in order | 0 lost or repeated over 304 windows at +1/256, -1/256 and 0, counts 510 to 515 | `tests/check_window_join.py` |
| Tracking, no track half a symbol off | none on any case | 271 track-windows off after cold starts near 1/256 (open) | `tests/check_tracking.py` |
| Four-state run | no unknown control output after reset | none, `det_last` included | `tests/xprop/run.sh`, RTL |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | *previous layout*, with SDF delays on the core clock's cone: no pulse made by a switch, longest switch 52.7 ns; the steady clock's low phase 4.343 ns at the mux output (open) | `tests/rate_switch/run.sh --sdf` |
| Partition size | about 52,000 cells | 49,238 logic cells | partition synthesis |
| Top size | about 13,000 cells | 10,471 logic cells | top synthesis |
| Partition die and core | | 1,660.32 x 1,296.54 um | `make partition-place` |
| Partition starting utilization | 52% | 51.9% | `tests/check_floorplan.py` in CI |
| Top die | | 5,321.76 x 3,114.72 um | `make top-place` |
| Partition setup, full speed | slack 0 at every corner | +0.077 ns slow, +1.438 typical, +2.103 fast | partition sign-off run, `eco6` |
| Partition setup, speed-matched and scan shift | slack 0 | slow +1.863 ns and +6.831 ns | partition sign-off run, `eco6` |
| Partition hold, every mode | slack 0 | +0.248 slow, +0.159 typical, +0.081 fast | partition sign-off run, `eco6` |
| Partition die and core (`die_area_um2`, `core_area_um2`) | | 2,152,700 and 2,089,300 um2 | partition sign-off run, `eco6` |
| Partition slew, capacitance, fanout | Liberty and SDC limits | pass | partition sign-off run, `eco6` |
| Partition DRC, LVS, antenna, routing, grid, IR, clocks, crossings, equivalence | clean or pass | all pass (0 DRC markers) | partition sign-off run, `eco6` |
| Partition gate-level runs | every run passes from random states | 24 of 24 | partition sign-off run, `eco6` |
| Partition coverage and mutants, its own bench of 12 runs | 90%; 85% of 30, 70% of 20 | pass | partition sign-off run, `eco6` |
| Partition power, workload at the typical corner | | 68.1 mW | partition sign-off run, `eco6` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | partition sign-off run, `eco6` |
| Top timing, clocks, DRC, LVS, IR | every sign-off check | not yet run on this RTL | |

## How the partition closed

The partition was taken from an empty build folder through the base flow
to a routed layout with no DRC violation, and then through five ECO rounds
on the routed database (`runs/partition_rebuild.rst`). After routing it
missed setup by 0.95 ns: the per-track copies of the stage-7 velocity
register had moved that register away from its port, and the flow left a
`buf_1` on the whole `vel_v` net, and the reset tree missed recovery by
0.45 ns. The first two rounds sized those drivers and repaired setup and
hold against the extracted parasitics (-0.45 ns left), rounds three and
four clocked the configured offset shift early and the offset registers
late where their own paths allowed it (-0.105 ns at sign-off), round five
buffered three gates that had no larger size (-0.034 ns and one slew 16 ps
over), and round six led the pass-start register `first` and held the
session's slews to 2.3 ns, below the 2.507 ns limit that sign-off's
extraction reaches first. Its sign-off run passes with +0.077 ns of setup
and +0.081 ns of hold. The ECO scripts find every register and gate they touch from
the paths and limits of the database they read.

## Open items

- The top was routed and taken through its ECO on the partition's round-four
  views (the abstract is the same in round six, the timing views are not) (5,321.76 x 3,114.72 um, 10,471 logic cells). The ECO's own estimate
  reads setup +0.102 ns and hold -0.689 ns: the detector bus, now timed
  against `det_clk` at its pin, changes before `det_clk` arrives there at the
  fast corner, because `det_clk` leaves the root on a branch of its own to
  the south-west corner. The forwarded clock is to be taken from the output
  FIFO's own branch. The top's whole sign-off run and the project scripts on
  the final layouts (clock tree, flat timing, velocity loop, TopMetal2, scan
  shift, rate switch with delays, pin table, floorplan) have not run on this
  RTL.
- The top's synthesis stamp hashes the partition abstract's path with its
  content, so a new ECO round with an identical abstract still repeats the
  top's synthesis (the later stages then see an unchanged netlist and stay).
- From a cold start at a speed offset near 1/256, the loop leaves some
  tracks half a symbol off (the detector's error has a second, restoring
  zero there): 271 track-windows over the test cases, and
  `tests/check_bridge_velocity.py` fails for the same reason. After
  acquisition the loop tracks +-1/256 for 300 windows. An acquisition aid is
  needed; none is designed yet.
- With SDF delays the rate switch makes no short pulse, but an ideal 50%
  pad clock leaves the mux output's low phase at 4.343 ns, 5 ps under the
  literal 4.348 ns.
- Mutants pass at both levels, with survivors that still need better tests:
  in the partition's run 0 (a saturation bound that no test reaches); in the
  top's CI run 8 (a sample-buffer read enable held on tail reads), 27 (one
  slice-threshold bit stuck), 98 (a neighbour-present input stuck at 1) and
  103 (the overrun synchronizer's first stage inverted, which only an edge
  detector reads).
- The ECO's clock step changed after rounds one to three had run (buffer
  names now carry the round); their stamps were refreshed by hand, so a
  clean `make signoff` repeats them with the new names.

Every open item with its figure is in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Building and testing

The test command is `make ci`. It runs lock, design, testbench, coverage and
mutants through `signoff`, the model's tests and directed checks, the
four-state and rate-switch simulations, the partition through global
placement, the top through placement with the floorplan check, and the early
sign-off of both levels.

| Command | Result |
|---|---|
| `make -k signoff` | both levels rebuilt to GDS where their inputs changed, the whole sign-off of each with `--record`, then the project scripts on the final layouts, the rate switch with delays and the pin table (about five hours on 15 cores) |
| `make handoff` | hand-off views of both levels from their sign-off runs, with a manifest (not committed) |
| `make pin-table pin-order-check` | the top's pin table written from, and checked against, the final layout |
| `make partition-eco partition-eco-views` | partition routed, its ECO rounds (`PARTITION_ECO_ROUNDS`), GDS and one timing view a corner |
| `make top-route top-eco` | top routed on the partition's views, its ECO, GDS |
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
