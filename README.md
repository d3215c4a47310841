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

The block is **signed off**: the whole `signoff run` of each level, in all
three modes (`full_speed`, `speed_matched`, `scan_shift`) at the slow,
typical and fast corners, ends SIGNOFF PASS, the partition's with 28 checks
passed and the top's, on the partition's final views and GDS, with 30. Both
runs wrote their figures to `runs/signoff.csv`. The project scripts on the
final layouts (scan shift, rate switch, clock tree, flat timing, velocity
loop, TopMetal2, floorplan) pass. What stays open is listed below: three
directed checks of the algorithm fail (window joins, 3-tap tracking), some
mutants survive, and the locked planned sizes differ from the
specification's. The RTL is frozen at commit `fe38dd1`: after it, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

![Routed partition](runs/tre_partition_routed.png)

## Targets and results

Figures come from the whole sign-off runs of both levels with the
configurations of commit `eb6ec98` (`build/signoff/tre_partition` on the
partition after its sixth ECO round, `eco6`; `build/signoff/garua_tre` on the
top after its clock ECO, with the partition's `eco6` views and GDS), from the
CI run of the testbench on the same RTL, and from the project scripts on
those layouts, unless a row names another run. Run records are in `runs/`;
the check lines of both runs are in `runs/signoff_whole.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles | 1,078 and 1,078 | testbench `workload`, `speed_matched` |
| Testbench on RTL | every run passes | 11 of 11 | top sign-off `bench` |
| Coverage | 90% lines and branches | top 98.8% and 95.7%; partition 99.4% and 96.0% with all runs | sign-off `coverage` of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 100% and 95% (one control survivor) | sign-off `mutants` |
| Gate-level runs | every run passes from random power-up states | pass at both levels, synthesized and final netlists | sign-off `gatesim` |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | no short or clipped pulse; worst 83.3 ns | `tests/rate_switch/run.sh`, RTL and final netlists |
| Four-state run | no unknown control output after reset | none | `tests/xprop/run.sh`, RTL |
| Scan shift, `clk_fast` and `clk_slow` low | every chain shifts its own length | 8 partition chains, 44 top chains | `tests/scan_shift/run.sh`, final netlists |
| Partition size | about 17,000 cells | 34,669 logic cells | partition sign-off run |
| Partition die and core (`die_area_um2`, `core_area_um2`) | | 1,660.32 x 1,001.70 um, 1,663,100 and 1,605,700 um2 | partition sign-off run |
| Partition starting utilization | 52% | 51.7% (60.0% on the final layout) | `make partition-place`, `tests/check_floorplan.py --final` |
| Top die and core (`die_area_um2`, `core_area_um2`) | | 5,321.76 x 2,525.04 um, 13,438,000 and 13,267,000 um2 | top sign-off run |
| Partition setup, full speed | slack 0 at every corner | +0.065 ns slow, +1.387 typical, +2.057 fast | partition sign-off run |
| Partition setup, speed-matched and scan shift | slack 0 | slow +1.804 ns and +7.539 ns | partition sign-off run |
| Partition hold, every mode | slack 0 | +0.225 slow, +0.138 typical, +0.085 fast | partition sign-off run |
| Top setup, full speed | slack 0 at every corner | +0.102 ns slow, +2.154 typical, +3.247 fast | top sign-off run |
| Top setup, speed-matched and scan shift | slack 0 | slow +2.699 ns and +3.519 ns | top sign-off run |
| Top hold, every mode | slack 0 | +0.302 slow, +0.191 typical, +0.002 fast (+0.112 in scan shift) | top sign-off run |
| Clock insertion | 2.7 ns from a partition port, 5.1 ns from the block port | 2.06 ns and 3.68 ns slow | `tests/clock_tree` |
| Clock skew | 0.6 ns a partition, 0.8 ns block-wide | 0.57 ns and 0.74 ns slow (0.37 and 0.52 typical) | `tests/clock_tree` |
| Partition SRAM clock lead | about 0.3 ns ahead of the mean flop | 0.30 ns slow | partition flow report (`make partition-eco`) |
| Partition clock ports | within 0.1 ns of each other | 0.06 ns (1.464 to 1.524 ns) | `tests/clock_tree` |
| Clock-pin slew | 150 ps (sign-off) | partition 75 ps; top pass | sign-off `clocks` |
| DRC, LVS, antenna, routing | clean | partition: all four pass (0 DRC markers); top: all four pass (0 DRC markers, 862 KLayout rules) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Static IR drop | 1.5% a level | partition 0.06% on VDD and VSS; top 0.12% VDD, 0.19% VSS | sign-off `ir` |
| Power, workload at the typical corner | | partition 44.8 mW; top 211.6 mW (all levels) | sign-off `power` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | pass | `tests/topmetal2` |
| Velocity loop | at most 8 stages from every error register to every phase | 2 to 8 | `tests/velocity_loop` |
| Flat timing across the partition edge | slack 0 | setup +0.998 ns (scan), +3.85 ns velocity, +4.60 ns neighbor exchange; hold +0.059 ns (register read-back, fast), +0.286 ns velocity, +0.409 ns neighbor exchange, in every mode at slow and fast | `tests/flat_timing` |
| Sign-off, every level and mode | SIGNOFF PASS | partition SIGNOFF PASS (28 checks pass); top SIGNOFF PASS (30 checks pass) | whole runs above |

The top's hold at the fast corner (+0.002 ns, from the input port
`cap_data[66]` to `u_capture.beat_data[66]` against the port's minimum input
delay) has almost no margin; the next capture inputs have +0.031 and
+0.038 ns.

## How the partition closed

The first routed partition missed setup by 0.568 ns at the slow corner.
Two sizing ECO rounds took it to -0.349 ns, with every remaining miss in the
phase loop's offset update, launched by two partition-wide registers
(`off_shift` and `velocity`) that had 1.7 ns to spare at their own inputs.
Round three clocks those registers 0.38 ns early from new buffers higher
in their trees and splits the one long clock wire that broke the slew
limit; round four clocks the 16 offset flops that still missed 0.13 ns
later where their own paths allow it; rounds five and six buffer SRAM
outputs that each new routing left a few tenths of a fF over their 64 fF
limit. No RTL changed. `runs/partition_eco.rst` has each round's figures.

## Open items

- A steady speed offset loses or repeats tape positions at window joins,
  because each window gives exactly 512 beats (`tests/check_window_join.py`
  fails). Fixing it changes the detector interface and the phase buffer depth.
- With 3 taps the loop tracks within 0.09 sample on the workload (0.014 with
  4 taps), and a few tracks lock half a symbol off; `tests/check_slip_offsets.py`
  and `tests/check_bridge_velocity.py` fail for that reason.
- Mutant survivors in the partition's run: 0, 4 and 25 (constants of the
  saturation and of the pass steps) and, among the control mutants, 95 (a
  phase buffer write stuck at 0); one mutant (18) was set aside and one
  (102) proved equivalent. At the top one mutant survives, 98 (the overrun
  synchronizer's first stage inverted), and four (6, 8, 95 and 110) proved
  equivalent. The survivors need better tests.
- The netlist rate-switch run has no delays: it shows function and the
  switch sequence, not the timing of the switch.
- The locked planned sizes are twice the specification's (34,000 and 26,000
  against 17,000 and 13,000); the item stays in `signoff/pending`.
- The top's flow stages (`flow/garua_tre/top.mk`) are rebuilt by file dates,
  not content, so a new partition view makes `make top-eco` start again from
  synthesis; the partition's stages are content-stamped.
- The top's DRC was also run alone (`--only drc`) on the previous top GDS
  (partition after its second ECO round): no marker.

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
| `make -k signoff` | both levels rebuilt to GDS where their inputs changed, the whole sign-off of each, then the project scripts on the final layouts (about four hours on 15 cores) |
| `make partition-eco partition-eco-views` | partition routed, six ECO rounds, GDS and one timing view a corner |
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
