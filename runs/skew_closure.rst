Top sign-off and clock skew
===========================

The top was taken through its ECO on the partition's round-six views and
its whole sign-off run ended SIGNOFF PASS. The project's clock-tree check
then failed on skew, because the partition's ECO rounds three to six had
clocked some registers early and others late. A seventh partition round
bounds the skew, and both levels were signed off again on it.

Top on round six
----------------

``make top-eco`` with the round-six views repeated only the top's ECO: the
abstract was unchanged, and the top's stamps now name the partition's views
by file (commit e851925). The ECO's session read setup +0.102 ns and hold
-0.689 ns on ``det_data``. That hold figure is not real. ``det_clk`` is a
generated clock, and with the slow and fast corners loaded together its
latency mixes them. A timing-only sign-off run of the same layout, one
corner at a time, read hold +0.048 ns, and the whole run below agrees.

The first whole run failed ``crossings`` on one item: the ``scan_out``
entry named ``u_ring_node.response``, which no longer ends the ring chain
since the top was placed again. The ring chain now ends on a configuration
register that the static entry takes. With the entry corrected (commit
88df7f8) the whole run gave SIGNOFF PASS with 30 checks: setup +0.191 ns
(slow, ``det_ready`` to the output FIFO), hold +0.018 ns (fast, a capture
input), 0 DRC markers, LVS clean, IR drop 0.161%, 307.6 mW. Its release
run (``--release``) also passed, 31 checks.

Project checks on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 11 chains a partition and 56 at the top
     - pass, after the chain plan was brought to 11 partition chains
       (commit d5211f2)
   * - floorplan (``--final``), TopMetal2
     - pass
   * - flat timing across both levels
     - pass
   * - velocity loop
     - pass, after the check was given the slip register's synthesized
       name (commit 29b9107)
   * - clock tree, slow corner
     - **fail**: skew 0.766 ns in each partition (limit 0.6) and 0.840 ns
       block-wide (limit 0.8); typical and fast pass

The clock-tree check reads arrivals with the late derate. Inside the
partition, at sign-off's slow extraction, the flops spread from 1.849 ns
(``track_off_shift[13]``, led by round six) to 2.608 ns
(``u_pass_control.distance[22]``), and every flop later than 2.36 ns sat
behind two or three lag buffers of rounds three to five::

   late u_pass_control.distance[22] 2.608 :: eco_lag_clkbuf_eco5_3 (2.608)
       <- eco_lag_clkbuf_eco4_11 (2.475) <- eco_lag_clkbuf_18 (2.337)
       <- clkbuf_leaf_37_common_clk (2.195)

Many of those lags were no longer needed. The capture slack at
``distance`` and ``track_in_span`` was above 0.5 ns, and at track 1's
``upper_offset`` it was 0.14 ns.

Round seven: skew bound
-----------------------

``flow/tre_partition/eco_skew.tcl`` takes the earliest and latest flop
and makes the earliest one's launch buffer one size weaker or the latest
one's lag buffer one size stronger, or takes the lag buffer out. It keeps a
step only while the paths that the step shortens keep 0.05 ns of setup
slack. The setup repair that follows leaves room for more steps, so the
session repeats skew steps and repair up to three times. The goal is 0.52 ns
in the session, below 0.6 ns by the 5% derate and a margin.

.. list-table::
   :header-rows: 1

   * - Pass
     - Steps
     - Spread in the session, ns
   * - before
     - 
     - 0.76
   * - 1
     - 37
     - 0.607
   * - 2, after a setup repair
     - 22
     - 0.603
   * - 3, after a setup repair
     - 31
     - 0.520

The session ended at setup +0.094 ns and hold +0.083 ns with 24 cells
resized or moved and lag buffers taken out. Detailed routing ended with 0
violations. The partition's whole sign-off run of round seven (``signoff
run signoff/tre_partition.toml -D final=eco7 -j 8 --record``) gave SIGNOFF
PASS with 28 checks: setup +0.012 ns slow (``track_slice_threshold[25]`` to
the detector), +1.697 typical, +2.239 fast; hold +0.259, +0.160 and
+0.083 ns; power 68.0 mW; IR drop 0.064%; 0 DRC markers. At its slow
extraction the flops now spread from 1.833 to 2.331 ns, 0.499 ns.

Top on round seven
------------------

Block-wide skew counts from the partitions' earliest flop, which round
seven left where it was. The top's ECO therefore pulls its latest registers
to 0.66 ns after its earliest one (0.75 before).

The first top ECO on the round-seven views missed hold by 0.020 ns at
``cap_data[123]`` (fast corner, timing-only sign-off run). Its session had
stopped the hold repair on the detector outputs, whose -0.69 ns is the
mixed-corner figure above. The ECO session now leaves the detector outputs
to sign-off (``set_false_path`` in the session only, with its reason in
``flow/garua_tre/eco.tcl``), and the repair reaches the capture inputs.

The second ECO then left one net over its load limit: the sample-address
net behind ``place10330``, a ``buf_2`` that drives three partitions, came
out of the ECO's second routing at 684 fF against 600 (slow). Its session
had read the net from the placement estimate. A final electrical ECO
(``flow/garua_tre/eco_final.tcl``, variant ``eco_final``) reads the routed
top with its own extraction at the corners' capacitance, sizes up every
driver of a slew or load miss (this one, to ``buf_4``), legalizes only
that cell, keeps every other net's guides and routes again (0 violations).

The top's whole sign-off run on the final layout (``signoff run
signoff/garua_tre.toml -D final=eco7 -j 8 --record``) gave SIGNOFF PASS
with 30 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round six views
     - Final
   * - setup, ``full_speed``, slow / typical / fast, ns
     - +0.191 / +2.192 / +3.210
     - +0.048 / +2.116 / +3.234
   * - setup, ``speed_matched`` and ``scan_shift``, slow, ns
     - +2.646 / +3.513
     - +2.503 / +3.511
   * - hold, every mode, slow / typical / fast, ns
     - +0.266 / +0.157 / +0.018
     - +0.274 / +0.162 / +0.086
   * - clock skew, partition / block-wide (check, slow)
     - 0.766 / 0.840 ns
     - 0.507 / 0.762 ns
   * - clock insertion, partition port / block port
     - 2.567 / 4.207 ns
     - 2.287 / 4.117 ns
   * - IR drop, power
     - 0.161%, 307.6 mW
     - 0.162%, 306.8 mW
   * - mutants caught, all / control
     - 93.3% / 90%
     - 96.7% / 90%

The worst setup path is ``det_ready`` into the output FIFO's store, and
the worst hold the capture bus and one scan input at the fast corner.

Project checks on the final layouts: scan shift, floorplan (``--final``),
TopMetal2, flat timing, velocity loop, clock tree and the pin table pass.
Flat timing read the parasitics of a timing-only sign-off run of the same
layout (``--only timing,clocks``), the clock tree and velocity loop the
whole run's. The rate switch with SDF delays cuts no pulse and
ends every switch within 49.1 ns, and every beat is taken once on the whole
netlists; its steady phases stay under 4.348 ns as listed in
``signoff/pending`` (mux output low 4.337 ns slow, 4.340 ns fast). Its
annotation check compared ``det_clk``'s latency with the SDF's path sum
within 2 ps and read 2.278 against 2.276 ns; Icarus rounds each annotated
delay to 1 ps, so the bound is now 5 ps.

Not run or not judged
---------------------

The top's sign-off runs tried their surviving mutants for equivalence, and
the prover was stopped by the kernel when memory ran out each time (exit
-9); the notes say so. The partition's run proved one survivor equivalent
and left four. A clean ``make signoff`` was not run (see the README).

Surviving mutants
-----------------

The top's CI run left mutants 8, 27, 98 and 103 alive. Each was applied by
hand to a copy of the RTL and the whole testbench run on it.

- 27, ``u_part2.track_slice_threshold[30]`` stuck at 0: the ``config`` run
  now ends with three cases after core resets, with ``SLICE_TH`` 0x47 (level
  120), 0x2E (level 90) and 0x80 (above every sample). With the reset value
  24 they set every bit. The mutant fails at window 12 (``slice_high``),
  and so do bit 2 of track 0 in ``u_part0`` (window 12), bit 5 of track 2 in
  ``u_part1`` (window 16) and bit 7 of track 3 in ``u_part3`` (window 19).
  The 12 runs take 14 s against 11.8 s before.
- 8, the sample buffer's read enabled on tail reads: on a tail tick the
  track takes the tail word, and the buffer's output is used only on ticks
  whose own read came two ticks earlier. The extra read changes a read
  latch that no output uses. The testbench passes with it in every
  partition.
- 98, ``u_part2.lower_present_in`` stuck at 1: the top ties that input to 1
  for ``u_part1`` to ``u_part3``. The register loads it on the first gated
  tick after a core reset, while the pass counter is still at its first
  command, and the track reads the flag only on step ticks. The cases that
  matter are caught: ``u_part0``'s lower input and ``u_part3``'s upper
  input stuck at 1 fail ``dropouts`` and ``all_dropout``.
- 103, the overrun synchronizer's first stage inverted: the synchronized
  toggle is inverted from the second cycle after a core reset on, so every
  later edge is the same; the one extra edge falls in the first cycles,
  while ``OVERRUNS`` ignores edges until its settle count reaches 7.

The partition's run left 0, 23, 96 and 102. Each was applied by hand to
its instance, and every bench run passed on each.

- 23, track 3's ``saved_decision`` never reset: it is read only at tick 0
  of a forward pass that is not fresh. The first window after a core reset
  is always fresh, and its forward pass saves at tick 530 before any later
  load; a reset that cuts that pass short makes the next window fresh
  again. In the bench, 37 core resets fell while the register was nonzero,
  and no stale value was read in 648 loads.
- 96, phase bank 0 read enabled during writes: the memory model then
  writes through, so the bank's read output shows each written row. The
  read at tick 526, or the flop rows for 513 beats and more, replace it
  before backward tick 0, and ring path reads use the other bank.
- 102, track 0 saving on every forward tick but 530: the saved values are
  read only at load ticks, and their sources stop changing after tick 523,
  so the last extra save before a read holds what the tick-530 save holds.
- 0, the phase saturation bound at 32,763: a path read of row 0 of a
  window whose track 10 starts 7.5 to 8.5 samples ahead of the common
  phase would read 0x7FFF instead of 0x7FFC to 0x7FFE. No stimulus found
  reaches it (the bench's largest non-fresh start phase was 10,419), so it
  stays a weakness.

The arguments for 8, 23, 96, 98, 102 and 103 rest on the present sequencer
and register core and are not proved.
