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

**Both levels are signed off on one layout, which the committed flow does
not yet rebuild.** The partition after the seventh ECO round of an earlier
build and the top on that partition's views each end their whole sign-off
run with SIGNOFF PASS, and every project script passes on these layouts of
record (clock tree, flat timing, velocity loop, TopMetal2, scan
shift, floorplan, pin table) except the rate switch with delays: no switch
cuts a pulse, but the steady clock's phases fall up to 0.12 ns under the
literal half period of 4.348 ns (Open items). RTL
freeze is declared again at commit `d05eb1e`, the RTL that both sign-off
runs read; later commits change the flow, the tests, the model and the
documents, not the RTL. The release runs (`signoff run --release`) pass at
both levels on these layouts and `make handoff` builds every view, but
release 1.0 is not cut. One `make -k signoff` from a clean checkout of
commit `15ce6fe` rebuilt the partition's base flow exactly, but its ECO
rounds ended on another layout that missed setup by 0.073 ns (partition
SIGNOFF FAIL, `runs/clean_rebuild.rst`). A round eight now in the flow
passed the partition's whole sign-off on that rebuild (setup +0.039 ns,
hold +0.074 ns); a clean run with it, and the top on its views, have not
been run (see Open items).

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

Figures come from the whole sign-off runs of both levels on the layouts of
record (`signoff run signoff/NAME.toml -D final=eco7 -j 8 --record`, the
configurations of commit `458e605`, recorded in `runs/signoff.csv`), the
project scripts on those layouts, and the CI run of commit `b999904`
(testbench, coverage, mutants, model tests and directed checks). The run
record is `runs/skew_closure.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles | 1,078 and 1,078 (1,078 with gaps between windows) | testbench `workload`, `speed_matched`, `joins` |
| Testbench on RTL | every run passes | 12 of 12 | sign-off `bench`, both levels |
| Window joins | every tape position once and in order | 0 lost or repeated over 304 windows at +1/256, -1/256 and 0, counts 510 to 515 | `tests/check_window_join.py` |
| Tracking, no track half a symbol off | none on any case | 0 of 2,240 track-windows under the start-up procedure (221 at the reset values) | `tests/check_tracking.py` |
| Cold starts, no track off lock | none (the tracking check's criterion) | 7 of 6,144 track-windows off lock, all in window 0 of 96 random cold starts (1,986 at the reset values); open | `tests/check_cold_start.py` |
| Velocity bridging | bridged error under 0.1 sample | 0.066 forward, 0.077 backward | `tests/check_bridge_velocity.py` |
| Four-state run | no unknown control output after reset | none, `det_last` included | `tests/xprop/run.sh`, RTL |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | no pulse cut by a switch, longest switch 49.1 ns; steady low phase at the mux output 4.337 slow and 4.340 fast ns (open) | `make rate-switch-sdf`, SDF at slow and fast |
| Partition size | about 52,000 cells | 49,238 logic cells | partition synthesis |
| Top size | about 13,000 cells | 10,471 logic cells | top synthesis |
| Partition die (`die_area_um2`, `core_area_um2`) | | 1,660.32 x 1,296.54 um (2,152,700 and 2,089,300 um2) | partition sign-off |
| Partition starting utilization | 52% | 51.9% | `tests/check_floorplan.py` in CI |
| Top die (`die_area_um2`, `core_area_um2`) | | 5,321.76 x 3,114.72 um (16,575,800 and 16,392,800 um2) | top sign-off |
| Partition setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.012 ns slow, +1.442 typical, +2.106 fast | partition sign-off |
| Partition setup, speed-matched and scan shift, slow | slack 0 | +1.867 and +6.817 ns | partition sign-off |
| Partition hold, every mode | slack 0 | +0.259 slow, +0.160 typical, +0.083 fast | partition sign-off |
| Top setup, full speed (recovery and outputs included) | slack 0 at every corner | +0.048 ns slow, +2.116 typical, +3.234 fast | top sign-off |
| Top setup, speed-matched and scan shift, slow | slack 0 | +2.503 and +3.511 ns | top sign-off |
| Top hold, every mode | slack 0 | +0.274 slow, +0.162 typical, +0.086 fast | top sign-off |
| Clock insertion | 2.7 ns from a partition port, 5.1 ns from the block port | 2.29 and 4.12 ns (slow, late derate) | `make top-clock-tree` |
| Clock skew | 0.6 ns in a partition, 0.8 ns block-wide | 0.507 and 0.762 ns (slow, late derate) | `make top-clock-tree` |
| Velocity loop | at most 8 register stages | 8 | `make velocity-loop` |
| Flat timing across both levels | slack 0 | pass, every mode and corner | `make top-flat-timing` |
| Scan shift | every chain shifts | 11 chains a partition, 56 at the top, all pass | `tests/scan_shift/run.sh` |
| IR drop | 1.5% a level | 0.162% at the top, 0.064% in the partition | sign-off `ir` |
| Slew, capacitance, fanout, DRC, LVS, antenna, routing, grid, crossings, equivalence, gate-level runs | clean or pass | all pass at both levels, 0 DRC markers, 24 of 24 gate-level runs | sign-off, both levels |
| Antenna, stricter copy of the kit's deck on the top's merged GDS | no marker | 0 markers (1,576 with the top's diodes deleted) | `runs/antenna_strict.rst` |
| Coverage and mutants | 90%; 85% of 30, 70% of 20 in control | pass at both levels (see Open items for survivors) | sign-off, both levels |
| Power, workload at the typical corner | | 68.0 mW a partition, 306.8 mW in all | sign-off `power` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** at both levels (28 and 30 checks) | whole sign-off runs |

## How the layouts closed

The partition was rebuilt from an empty build folder for the new RTL and
taken through seven ECO rounds on its routed database
(`runs/partition_rebuild.rst`, `runs/skew_closure.rst`). Rounds one and two
sized the drivers that the per-track register copies left weak and repaired
setup and hold against the extracted parasitics. Rounds three to six
clocked the offset-update registers early and their captures late, which
met setup (+0.077 ns) but spread the flops' clock arrivals over 0.766 ns at
the slow corner, against 0.6. Round seven takes those steps back where the
paths allow it, weakening launch buffers and strengthening or removing lag
buffers while each shortened path keeps 0.05 ns, and repeats after each
setup repair: the spread fell to 0.507 ns and setup to +0.012 ns. A clean
rebuild showed that these rounds, run again with the final scripts, end
0.073 ns short of setup; round eight, added to the flow after it, leads the
launching registers once more within a new skew bound and passed the
partition's sign-off on that rebuild (`runs/clean_rebuild.rst`).

The top was routed once on the partition's abstract and is repaired on each
new set of partition views by its ECO (three sessions and a second routing)
and a final electrical ECO, which sizes up any driver that the second
routing leaves over its load limit. Its ECO now pulls its latest registers
to 0.66 ns after its earliest, which brought block-wide skew from 0.840 to
0.762 ns.

## Open items

- Release 1.0 is not cut. On the layouts of record `signoff run --release`
  ends SIGNOFF PASS at both levels (partition 29 checks, top 31), and
  `make handoff` builds the 32 views of both levels with their manifest;
  `doc/release_notes.rst` is the draft of the release notes.
- The committed flow has not rebuilt a signed-off layout. `make -k signoff`
  from a clean checkout of `15ce6fe` (empty build folder) rebuilt the
  partition's base flow line for line as before, but round one of the ECO
  already differs (the ECO scripts changed after the rounds of the layout
  of record had run, whose stamps were refreshed by hand), and round seven
  ended with setup -0.073 ns on 9 endpoints and one scan-enable buffer at
  300.9 fF against 300: partition SIGNOFF FAIL, and the make was stopped
  before the top's sign-off. Each round's rerouting and sign-off's
  extraction cost 0.1 to 0.2 ns of the setup margin that the ECO session
  reads, and the session held `scan_en` at 0. Round eight (launch lead, a
  new skew bound, setup repaired to 0.25 ns, loads checked with `scan_en`
  free) passed the partition's whole sign-off run on that rebuild's round
  seven, with the flops 0.581 ns apart at the slow corner against 0.499 on
  the layout of record, close to the clock-tree check's 0.6 ns. A clean
  run with round eight takes about seven hours and was not run; nor were
  the top on round eight's views and the project's checks.
- Rate switch with SDF delays on the final netlists: no pulse is cut by a
  switch and every beat is taken once, but an ideal 50% pad clock leaves
  steady phases under the literal 4.348 ns: the mux output's low phase is 4.337 ns at the slow corner and 4.340 ns at the fast one, `det_clk`'s high phase 4.314 and 4.342 ns, and the shortest phase at a clock pin 4.230 ns (an SRAM clock pin, slow). The rise and fall
  delays of the clock cells differ by a few ps a stage.
- Start-up procedure: the threshold must follow the signal level (the
  tracking check passes from 0.50 to 0.62 of the level), and the block does
  not measure the level. The cold-start check (`tests/check_cold_start.py`,
  96 fresh data sets at random phases, offsets within 1/256 and levels from
  60 to 120) finds 7 of 6,144 track-windows off lock, all in the first
  window while the loops acquire; it is a listed miss in `signoff/pending`.
  The testbench runs every case at its own
  configuration, so no RTL run applies the procedure. Kept for tracking,
  `KI_SHIFT` 2 gives `offset_plus` 5 dropout flags far from any dropout.
- Mutant survivors. The partition's sign-off run leaves 0, 23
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
- The top's ECO session loads the slow and fast corners together, which
  mixes the latency of the generated clock `det_clk`; the session leaves
  the detector outputs to sign-off, which judges them one corner at a time.

Every open item of a check with its figure is in `signoff/pending`.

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
| `make -k signoff` | both levels rebuilt to GDS where their inputs changed, the whole sign-off of each with `--record`, then the project scripts on the final layouts, the rate switch with delays and the pin table (about seven hours on 15 cores) |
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
