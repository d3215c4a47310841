Garua-TRE release 1.0
=====================

Garua-TRE is the timing-recovery replay engine of the tape drive
controller, in IHP SG13G2 at 115 MHz. It replays the stored samples of all
16 tracks window by window and sends every track's re-timed sample, with a
dropout flag, to the detector. Release 1.0 is the design after window
joins. Each window now gives one beat for each tape position in its own
span (510 to 515 beats at an offset of 1/256 sample per sample), and the new
output ``det_last`` marks the last beat. The interpolators have 4 taps, the
velocity integrator carries its remainder from step to step, and the
detector bus is timed against ``det_clk`` at its own pin.

Three faults of release 1.0 were found later with legal input: a ring
reset that reverses a switch to ``clk_slow`` can open both clock gates, a
ring reset during a replay changes the configuration of the window in
replay, and a reset assertion can pulse the enable of an SRAM that must not
be written. Commit 5103e6b repairs them. Its partition's whole sign-off run passes
on a layout that the flow rebuilds, but the top that the flow now builds has no
sign-off verdict and no clean ``make -k signoff`` has reached its end, so
the repaired RTL is not signed off, and no release holds the repairs.

Contents
--------

Release 1.0 is the commit that adds these notes. Its design files are
those of commit 2737bbe, from which one ``make -k signoff`` with an empty
build folder rebuilt and signed off both levels. It holds the RTL of both
levels (frozen at commit d05eb1e), the reference model, the top testbench
and directed checks, one SDC per level and mode, the flow, ECO and hand-off
scripts, the sign-off configurations, and the documents with the top's pin
table (495 rows, checked against the final layout). The views are built
from it and are not part of the repository.

Sign-off
--------

Both levels are signed off on the layouts of that run: the partition after
its eighth ECO round, and the top on that partition's views after its ECO
and its final ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``tre_partition``
     - ``signoff run signoff/tre_partition.toml -D final=eco8 -j 8 --record``
     - SIGNOFF PASS, 28 checks
   * - ``tre_partition``
     - ``--release -j 4`` (see below)
     - SIGNOFF PASS, 29 checks
   * - ``garua_tre``
     - ``signoff run signoff/garua_tre.toml -D final=eco8 -j 8 --record``
     - SIGNOFF PASS, 30 checks
   * - ``garua_tre``
     - ``--release -j 8`` (see below)
     - SIGNOFF PASS, 31 checks

The release runs read the databases of a build that the clean run repeated
exactly, with the sign-off configurations of commit 2737bbe: the earlier
rebuild's round eight and the top built on its views in a separate folder.
The clean run's GDS, DEF, netlists and parasitics of both levels have the
same checksums as theirs (``runs/clean_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tre_partition``
     - ``garua_tre``
   * - Worst slack at the slow corner in ``full_speed``, ``speed_matched``
       and ``scan_shift`` (setup, recovery and outputs)
     - +0.039, +1.866 and +6.900 ns
     - +0.279, +2.884 and +3.527 ns
   * - Hold, slow, typical and fast corners
     - +0.249, +0.154 and +0.074 ns
     - +0.306, +0.165 and +0.080 ns
   * - Die and logic cells
     - 1,660.32 x 1,296.54 um, 49,238
     - 5,321.76 x 3,114.72 um, 10,471 (207,423 in all)
   * - DRC, LVS, antenna, routing
     - 0 markers, clean, 0, 0
     - 0 markers, clean, 0, 0
   * - Static IR drop, worst rail (limit 1.5%)
     - 0.065%
     - 0.137%
   * - Power, workload, typical corner
     - 67.9 mW
     - 306.3 mW, partitions included
   * - Gate-level runs from random states
     - 24 of 24
     - 24 of 24
   * - Coverage of lines and branches, mutants caught (all, control)
     - 99.6%, 98.4%, 93.3%, 90%
     - 99.1%, 97.3%, 96.7%, 90%

The top's worst setup path runs from the output FIFO's read pointer into
``det_data``, and its worst hold is a capture input at the fast corner. At
both levels the testbench passes its 12 runs, and a window is replayed in
1,078 core cycles of the 1,100 allowed, at full speed, speed-matched and
with gaps between windows.

The project's own checks pass on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Clock insertion, slow corner with the late derate
     - 2.7 ns from a partition port, 5.1 ns from the block port
     - 2.370 and 4.093 ns
   * - Clock skew, slow corner with the late derate
     - 0.6 ns in a partition, 0.8 ns block-wide
     - 0.589 and 0.754 ns
   * - Velocity loop
     - 8 register stages
     - 8
   * - Scan shift
     - every chain shifts
     - 11 chains a partition, 56 at the top
   * - Flat timing across both levels, TopMetal2 spacing, floorplan, pin
       table
     - pass
     - pass

Rate switch
-----------

The rate-switch test makes 20 switches under traffic and one in the wrong
order, on the RTL in CI. ``make rate-switch-sdf`` runs the core clock's
cone of the final netlists with SDF delays at the slow and fast corners,
and checks every detector beat on the whole netlists without delays, after
a copy with a broken switch has failed. No switch cuts a pulse, every beat
is taken once, and the longest switch takes 49.1 ns at ``det_clk`` (slow)
against 104.3 ns. On an ideal 50% pad clock the steady phases fall under
the literal 4.348 ns, so the run fails (Open items).

Hand-off views
--------------

``make handoff`` writes the GDS, LEF abstract, netlist with and without
supply pins, SPEF at the slow, typical and fast corners, a Liberty model for
each functional mode and corner, and the three mode SDCs of each level,
with a manifest that ties every file to its sign-off run and commit and
refuses a GDS that the run did not judge. From the clean run's two whole
sign-off runs it wrote the 32 files of both levels in 3 minutes (exit
status 0). The manifest names commit 5e5c199, which is 2737bbe with the
figures that those runs recorded, and each level's run with its verdict.
The views are not committed.

Open items
----------

- Rate switch: the steady low phase at the switch output is 4.337 ns slow
  and 4.341 ns fast, ``det_clk``'s high phase 4.297 and 4.336 ns, and the
  shortest phase at any clock pin 4.218 ns (slow) and 4.302 ns (fast), at
  clock pins of velocity registers, against the literal 4.348 ns. The rise
  and fall delays of the clock cells differ by a few ps a stage.
- Acquisition: the host must apply the start-up procedure of the Garua-TRE
  specification (section Acquisition), ``SLICE_TH`` at 0.55 of the signal
  level and ``GAINS`` 0x0520 before the first window of a data set, both
  written again after a ring reset. Under it the tracking check counts 0 of
  2,240 track-windows off lock (221 at the reset values), and the bridged
  error is 0.066 sample forward and 0.077 backward against 0.1. The
  threshold must follow the signal level, which the block does not
  measure. Over 96 cold starts at random phases, offsets within 1/256 and
  levels from 60 to 120 (``tests/check_cold_start.py``, a listed miss), 7
  of 6,144 track-windows are off lock, all in the first window while the
  loops acquire, and the later windows of those starts are locked. That
  does not hold for every start: a track that starts close to half a
  symbol off, even at zero speed offset, can stay off lock through the
  second window, and rarely into the third.
- Surviving mutants. The top's sign-off run leaves 8 (a sample-buffer read
  enable held on tail reads), 98 (a neighbor-present input stuck at 1) and
  103 (the overrun synchronizer's first stage inverted). They are argued to
  change no port in the run record Top sign-off and clock skew (section
  Surviving mutants), not proved. The partition's run leaves 0 (a
  saturation bound that no test reaches), 23 (``saved_decision`` never
  reset), 96 (a phase buffer's write held at 0 on its read path) and 102
  (the save tick inverted); 23, 96 and 102 change no port by the reasoning
  in the run record, which is not a proof, and 0 is reached by no test.
- Thin margins: the partition's setup is +0.039 ns at the slow corner, its
  flops lie 0.589 ns apart against 0.6, and the top's hold on the capture
  inputs is +0.080 ns at the fast corner.

Not run
-------

The top's sign-off run could not try its surviving mutants for
equivalence, because the prover was stopped by the kernel when memory ran
out (exit status -9). The top's sign-off times the partitions by their
Liberty models, checks DRC and LVS with the partitions and SRAMs as black
boxes, and finds no antenna data for the partitions' inputs. The stricter
antenna deck flags one net of the top (a cumulative ratio of 202.5 against
200 between two hold buffers), which the kit's deck passes. No run checks
density, the partition's release run left out the kit's extra DRC rules,
and the SRAM macros are black boxes to DRC and LVS at both levels. Power
leaves out glitches, because its activity comes from a run without cell
delays, and equivalence is proved with scan off. The kit's extraction
rules are nominal only, so the slow and fast corners scale the
capacitance by 1.12 and 0.88.
