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

The block is **not signed off**. Both levels are routed to GDS and have had
a whole `signoff run` in all three modes. The partition's run ends SIGNOFF
OPEN. The top's run passed every check but two before it was stopped in DRC:
its KLayout decks ran out of memory beside other jobs, and a DRC-only rerun
had not finished when these figures were taken. Its LVS stays open because
the partition has not passed (its GDS then counts as unverified), and so
does the levels check. The partition misses setup by 0.349 ns at the slow corner on 81 endpoints of the
phase loop's offset update, and one `cap_clk` flop sees 162 ps of clock slew
against 150 ps; everything else in its run passes. The RTL is frozen at
commit `fe38dd1`: after it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

![Routed partition](runs/tre_partition_routed.png)

## Targets and results

Figures come from the whole sign-off runs of both levels on commit
`5b0bc76` (`build/signoff/tre_partition` on the partition after its second
ECO round, `build/signoff/garua_tre` on the top with those views), from the
CI run of the testbench on the same RTL, and from the project scripts on
those layouts, unless a row names another run. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window replay, full speed and speed-matched | at most 1,100 core cycles | 1,078 and 1,078 | testbench `workload`, `speed_matched` |
| Testbench on RTL | every run passes | 11 of 11 | top sign-off `bench` |
| Coverage | 90% lines and branches | top 98.8% and 95.7%; partition above 90% with all runs (87.2% branches with the workload alone) | sign-off `coverage` of each level |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; survivors listed below | sign-off `mutants` |
| Gate-level runs | every run passes from random power-up states | pass at both levels, synthesized and final netlists | sign-off `gatesim` |
| Rate switch, 20 switches under traffic | no pulse under 4.348 ns; each within 8 `clk_slow` cycles (104.3 ns) | no short or clipped pulse; worst 78.4 ns | `tests/rate_switch/run.sh`, RTL and final netlists |
| Four-state run | no unknown control output after reset | none | `tests/xprop/run.sh`, RTL |
| Scan shift, `clk_fast` and `clk_slow` low | every chain shifts its own length | 8 partition chains (43 to 345 flops), 44 top chains | `tests/scan_shift/run.sh`, final netlists |
| Partition size | about 17,000 cells | 34,669 logic cells, 3 taps | partition sign-off run |
| Partition die and core (`die_area_um2`, `core_area_um2`) | | 1,660.32 x 1,001.70 um, 1,663,100 and 1,605,700 um2 | partition sign-off run |
| Partition starting utilization | 52% | 51.7% (59.9% on the final layout) | `make partition-place`, `tests/check_floorplan.py --final` |
| Top die and core (`die_area_um2`, `core_area_um2`) | | 5,321.76 x 2,525.04 um, 13,438,000 and 13,267,000 um2 | top sign-off run |
| Partition setup, full speed | slack 0 at every corner | -0.349 ns slow, +1.370 typical, +2.066 fast | partition sign-off run |
| Partition setup, speed-matched and scan shift | slack 0 | slow +1.729 ns and +7.706 ns | partition sign-off run |
| Partition hold, every mode | slack 0 | +0.257 slow, +0.156 typical, +0.057 fast | partition sign-off run |
| Top setup, full speed | slack 0 at every corner | +0.196 ns slow, +2.134 typical, +3.236 fast | top sign-off run |
| Top setup, speed-matched and scan shift | slack 0 | slow +2.663 ns and +3.519 ns | top sign-off run |
| Top hold, every mode | slack 0 | +0.275 slow, +0.174 typical, +0.022 fast (+0.078 in scan shift) | top sign-off run |
| Clock insertion | 2.7 ns from a partition port, 5.1 ns from the block port | 1.98 ns and 3.83 ns slow | `tests/clock_tree` |
| Clock skew | 0.6 ns a partition, 0.8 ns block-wide | 0.43 ns and 0.895 ns slow (0.644 typical) | `tests/clock_tree` |
| Partition SRAM clock lead | about 0.3 ns ahead of the mean flop | 0.30 ns slow | partition flow report |
| Partition clock ports | within 0.1 ns of each other | 0.06 ns (1.443 to 1.501 ns) | `tests/clock_tree` |
| Clock-pin slew | 150 ps (sign-off) | partition 162 ps on one `cap_clk` flop; top pass | sign-off `clocks` |
| DRC, LVS, antenna, routing | clean | partition: all four pass (0 DRC markers); top: antenna and routing pass, LVS open (partition not yet signed off), DRC not completed | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Static IR drop | 1.5% a level | partition 0.06% on VDD and VSS; top 0.12% VDD, 0.19% VSS | sign-off `ir` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | pass | `tests/topmetal2` |
| Velocity loop | at most 8 stages from every error register to every phase | 2 to 8 | `tests/velocity_loop` |
| Flat timing across the partition edge | slack 0 | setup +0.763 ns (scan), +4.35 ns velocity, +4.59 ns neighbor exchange; hold +0.077 ns, in every mode at slow and fast | `tests/flat_timing` |
| Sign-off, every level and mode | SIGNOFF PASS | partition SIGNOFF OPEN (26 checks pass; slack and clocks open); top: every check but DRC and LVS passes, no verdict (run stopped in DRC) | whole runs above |

## Open items

- Partition setup: 81 endpoints of the offset update (`upper_offset`,
  `lower_offset`) miss by up to 0.349 ns at the slow corner. The path runs
  from the `off_shift` register through the variable shift, a 35-bit
  carry-save sum and its adder. Two ECO rounds on the routed database gained
  0.22 ns between them and are not converging further. Closing it needs the
  offset step pipelined in the RTL, which the specification would have to
  allow (`runs/partition_eco.rst`).
- One partition `cap_clk` flop (`write_data[22]`) sees 162 ps of clock slew
  at the typical corner.
- Block-wide clock skew is 0.895 ns at the slow corner against 0.8 ns: the
  top's own registers spread from 2.93 to 3.83 ns. Each partition is within
  0.43 ns.
- The top's LVS and levels checks wait for a passing partition run, and
  its DRC has not completed: the whole run's decks were killed for memory
  beside other jobs, and the DRC-only rerun (`--only drc`) was still running.
- A steady speed offset loses or repeats tape positions at window joins,
  because each window gives exactly 512 beats (`tests/check_window_join.py`
  fails). Fixing it changes the detector interface and the phase buffer depth.
- With 3 taps the loop tracks within 0.09 sample on the workload (0.014 with
  4 taps), and a few tracks lock half a symbol off; `tests/check_slip_offsets.py`
  and `tests/check_bridge_velocity.py` fail for that reason.
- Mutant survivors: at the top, the overrun synchronizer's first stage
  inverted (believed unobservable, no proof) and three partition mutants
  (6, 8 and 95, among them `u_part2.lower_present_in` stuck at 1, which is 1
  in that copy anyway). On this machine the proof step that would replace
  equivalent mutants was killed for memory while other runs shared it, so
  those mutants were not tried for equivalence. In the partition's own run
  the survivors are 0, 4, 25 and 95 (constants of the saturation and of the
  pass steps, and a phase buffer write stuck at 0).
- The netlist rate-switch run has no delays: it shows function and the
  switch sequence, not the timing of the switch.
- The locked planned sizes are twice the specification's (34,000 and 26,000
  against 17,000 and 13,000); the item stays in `signoff/pending`.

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
| `make partition-eco partition-eco-views` | partition routed, both ECO rounds, GDS and one timing view a corner |
| `make top-route top-eco` | top routed on the partition's views, its ECO, GDS |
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
