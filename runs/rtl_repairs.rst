RTL repairs after release 1.0
=============================

Three faults of release 1.0 were found with legal input, and commit 5103e6b
repairs them in one RTL change, at which RTL freeze is declared again.

- A ring reset that reverses a switch to ``clk_slow`` within the
  synchronizers' latency opened both clock gates, because each side's
  first enable stage looked only at the other side's second stage.
  ``det_clk`` then carried a high phase joined from both clocks. Each side
  now keeps a busy flag, high while either of its two enable stages is
  high, and the other side starts to enable only once that flag is low.
- The core read the ring node's configuration registers directly, so a
  ring reset during a replay changed the configuration of the window in
  replay, bit by bit in different cycles. ``tre_config_copy`` synchronizes
  them and takes them only while no window is replayed and two samples
  agree.
- The sample buffers' enables and the phase buffers' enable and write were
  decoded from flops that a reset clears in turn, so the assertion of a
  reset could pulse a write into a buffer in replay or into a held bank.
  Every enable and write pin of a macro now comes from a flop of its own
  that the reset clears, the phase buffers' decoded a cycle ahead from the
  pass control's next state.

Tests
-----

Each test was run on release 1.0's RTL (commit daa6444) and on the repaired
RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.0
     - Repaired RTL
   * - ``ring_reset_switch`` (in the ``speed_matched`` run): a RATE write
       reversed by a ring reset at every offset from 0 to 150 ns after its
       data word, under traffic
     - fails, 12 errors: high phases of 8.3 to 10.6 ns that rise with
       ``clk_slow`` and fall with ``clk_fast``, at offsets 60 to 72 ns
     - passes, 151 resets, longest switch back 45.6 ns, 48 windows
   * - ``ring_reset_config`` (in the ``config`` run): ring resets of 160 to
       360 ns during replays at ``SLICE_TH`` 50 and ``GAINS`` 0x0520
     - fails, windows 1 to 15 differ from the model
     - passes, 16 windows equal to the model
   * - ``tests/macro_pins/check_macro_pins.py`` on the RTL
     - fails, 20 pin classes (five in each partition)
     - passes, 18 macros
   * - testbench, coverage and mutants (``signoff run --only
       lock,design,bench,coverage,mutants -j 4``)
     -
     - PASS, bench 19 of 19 items with 12 runs; survivors 11, 24, 97, 101

Mutant 24 (the copy's second synchronizer stage, ``KP_SHIFT`` bit 2, stuck
at 0) survived because every case ran ``KP_SHIFT`` 0 or 1. The ``config``
run now also replays three windows at ``KP_SHIFT`` 6, ``KI_SHIFT`` 9 and
``OFF_SHIFT`` 10 (commit 689078d), and the CI run of commit 9ad3c29 on a
clean clone kills it (mutants PASS, survivors 11, 97 and 101). Mutant 11 inverts a bit of the lower
neighbour's phase in track 0 of ``u_part0``, whose lower neighbour the top
ties absent, so no port of the block can show it. Mutants 97 and 101 are
release 1.0's 98 and 103.

Layout of the repaired RTL
--------------------------

The partition synthesizes to 49,240 logic cells (2 more than release 1.0),
and the floorplan keeps release 1.0's die of 1,660.32 x 1,296.54 um at
52.0% starting utilization. Its base flow took 66 minutes and each ECO round
about 35 minutes (8 threads for detailed routing). Timing of each round's
routed database, ``report_timing.tcl`` on ``6_final.odb`` with its
extraction, slow corner, ``full_speed``:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, ns
     - TNS, ns
     - Failing endpoints
     - Hold WNS, ns
   * - base
     - -0.629
     - -91.0
     - 480
     - -0.062
   * - round one (sizing and repair)
     - -0.638
     - -30.8
     - 114
     - 0
   * - round two (clock wire split)
     - -0.697
     - -44.3
     - 119
     - 0
   * - round three (lead, spread bound, repair to 0.25 ns)
     - -0.528
     - -25.1
     - 105
     - 0
   * - round four (as three, repair to 0.35 ns)
     - -0.380
     - -11.1
     - 77
     - 0
   * - round five (as four)
     - -0.156
     - -2.1
     - 20
     - 0

From round one on every failing path runs from one bit of track 3's offset
shift (``track_off_shift[12]`` to ``[15]``) into the phase loop's offsets, as
in release 1.0's layout. Each session read 0.25 to 0.3 ns more than its
routed layout gave (round three -0.245 ns in its session, round four
-0.157). Round three also led ``first`` by 0.4 ns, because it launched 4
failing paths through the phase buffers' enable decode into their enable
flops (-0.040 ns after round two); with it the flops' clock arrivals span
0.659 ns in round four's session against a goal of 0.52, and the skew step
could not narrow them. Round five led ``track_off_shift[12]`` a second
time, to 1.53 ns, and its session read setup +0.116 ns with the arrivals
spread over 0.82 ns, beyond the 0.6 ns that the clock tree allows in a
partition. The partition is not closed, and neither level of the repaired
RTL has been signed off.

The top was built on round one's views as a prediction (synthesis to the
final ECO in a separate folder). Its global route passed, and its final ECO
stopped on ``u_part1``'s ``nbr_lo_out[10]``, whose net reached 2.63 ns of
slew against 2.51 at its repeater, since a partition pin has no larger size.
The final ECO now buffers such a pin (commit 3c638fd); with it the final
ECO and its routing ended with 0 DRC violations. An earlier top run on the
base run's views stopped in global routing's incremental step on one
overflowed gcell, so the top's flow stays on the final round's views.

Sign-off of round five
----------------------

``signoff run signoff/tre_partition.toml -D final=eco5 -j 8`` (without
``--record``) on round five's layout ended in SIGNOFF FAIL with 26 checks
passed, among them equiv, rtl (the netlist against the repaired RTL),
gatesim (24 of 24), bench (16 of 16), coverage, mutants, crossings, lvs,
drc, antenna, routing, grid, ir and power (64.4 mW). It failed:

::

   FAIL  slack        setup/full_speed/slow_1p08V_125C: -0.33509 ns, g_track[0].u_track.u_phase_loop.phase[5]
                      to upper_offset[10]; 93 of 9079 endpoints miss, by 10.11 ns in all
   FAIL  clocks       port_skew/full_speed/slow_1p08V_125C/core_clk: 0.58535 ns (at most 0.5),
                      track_off_shift[12]/CLK at 1.492, mean 2.077
   FAIL  electrical   slew: 5 pins over; worst _140346_/A1 2.561 ns (at most 2.507)
   FAIL  record       power_mw and setup_slack_ns against release 1.0's recorded figures

Sign-off's extraction reads setup 0.18 ns worse than the flow's, and round
five's second lead of ``track_off_shift[12]`` breaks the port skew limit, so
that round went the wrong way. Hold is +0.068 ns at the fast corner. The
partition's mutant run leaves 0, 22 (``phase_write_next`` stuck at 0 in the
phase buffers' read enable, which then rises with a write), 24
(``saved_decision`` never reset), 100 (saves on every forward tick) and 110
(the flop rows 512 to 514 never written).

What was not run
----------------

None of these runs led to a signed-off layout. The layout that closes, with
its sign-off runs and project checks, is recorded in
``runs/repaired_layout.rst``; the round list of this record is in the
Makefile at commit 9f76908.

.. figure:: tre_partition_repaired.png

   The repaired RTL's partition after round five (``picture.tcl`` on
   ``6_final.odb``): the same outline, SRAM rows and port gaps as release
   1.0's.
