Garua-TRE design review
=======================

The plan was reviewed against the requirements with concrete failing cases
and then changed. Rows R1 to R13 come from the first reading and rows S1 to
S6 from a second reading of the changed plan. Section names in parentheses are
those of the Garua-TRE specification.

Each row names the testbench run, project script or sign-off check that
covers it, with its result. Testbench runs are on the frozen RTL (commit
``fe38dd1``, 3 taps); scripts on the final netlists and layouts and the
sign-off results are from the runs that the README's targets table names.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - R1
     - The stall enable reached the top and the partitions one cycle apart.
       With ``det_ready`` low for one cycle in the backward pass, a
       partition's ``rt_`` register moved on while the top's receive register
       held, so one beat was lost and the next sent twice. The velocity
       integrator likewise skipped one error and took another twice.
     - high
     - ``adv`` is a pipeline of fixed depth. Each partition's copy is its
       ``seq_adv`` port register and the top's copy passes a matching
       register, so every gated register and SRAM read enable sees it on the
       same edge (Window timing and stall).
     - ``backpressure`` (passes)
   * - R2
     - With 4 taps, output 0 needs x[-1] and output 511 needs x[512] and
       x[513]. In the first window after reset x[-1] was an unwritten word,
       and X reached the accumulator and the integrator.
     - high
     - A stream position outside 0 to 511 reads the nearest edge sample of
       the same window, in the RTL and the model alike (Passes and streams).
     - four-state run (passes), ``workload`` (passes)
   * - R3
     - At a speed offset of 0.002 sample per sample the backward pass kept
       adding +v while stepping down and was 0.2 sample off within 50
       samples. The next forward pass then started about one sample off with
       the velocity sign reversed.
     - high
     - The backward pass starts from its own forward end state with phase
       and offsets negated. Its stream runs the other way, so the velocity
       keeps its sign in stream positions. The forward pass starts from the
       previous window's saved end state less one common slip, taken from
       the common phase (Start states and slips).
     - ``speed_offset`` (passes)
   * - R4
     - The detector receives each window last sample first, so the beats on
       either side of a join are 1,023 samples apart.
     - medium
     - The order is kept. The stored path is the forward phase path, so the
       smoothed output comes in reverse time, and reordering would take
       73.7 kbit that no macro provides. The order, the 512 beats a window
       and the restart after a core reset are stated in the Garua-TRE
       interface and the integration notes.
     - detector checker of the testbench in ``workload`` (passes)
   * - R5
     - The bank with the last stored paths lasted one window (10.24 us, 256
       ``ring_clk`` cycles), while one track's path takes 512 ring reads.
     - medium
     - ``CTRL.HOLD`` pins the bank not in use, later windows use the other
       bank for both passes, and ``HELD_WINDOW`` gives the held window's
       number (Buffers and ownership).
     - ``ring`` (passes)
   * - R6
     - A reset of one side wedged or replayed the buffer handshake. A short
       core reset took the old toggle as a new window and replayed it, a
       longer one left capture waiting for a release that never came, and a
       capture reset alone handed the core a half-written buffer.
     - high
     - Each buffer passes by a four-phase level handshake (``full``,
       ``held``) whose flops all stay in their own domain. A core reset
       drops ``held``, a capture reset clears ``full`` and sets capture's
       synchronized ``held`` to 1, and each reset has a minimum low time
       (Buffers and ownership, Resets).
     - ``resets`` and ``reset_points`` (pass)
   * - R7
     - Overrun was judged when a window completed. With ``det_ready`` low
       for 150 cycles late in a backward pass, buffer A was released 13
       beats into window n+2, which then completed and was replayed with 13
       stale samples and no overrun counted.
     - high
     - Capture claims a buffer at a window's first beat. A window that finds
       none is discarded whole and counted in ``OVERRUNS``, even if a buffer
       is freed part way (Buffers and ownership).
     - ``overrun`` (passes), ``backpressure`` (passes)
   * - R8
     - With 0.25 sample of skew from one track to the next, tracks 5 and 6
       in dropout together each took one neighbor with an offset learned
       against two, and both were 0.25 sample off. A whole partition in
       dropout had no rule.
     - medium
     - A track learns one offset to each neighbor, and a neighbor in dropout
       gives its bridged phase. Tracks 0 and 15 use their one neighbor, and
       with all 16 tracks in dropout the phases follow the common velocity
       (Phase accumulator and dropout bridge).
     - ``dropouts`` (passes), ``all_dropout`` (passes)
   * - R9
     - On ``clk_slow`` behind a 50 MHz capture, a window lasts 785 core
       cycles against the 1,100 needed, and the second window after the
       switch overran.
     - medium
     - The host slows ``cap_clk`` to 35.7 MHz or less before it sets
       ``RATE`` to slow, and sets ``RATE`` to fast before it speeds
       ``cap_clk`` up. A window caught in a mismatch is dropped by the
       overrun rule (Clocks and modes).
     - rate-switch test in both orders (passes on the RTL and on the final
       netlists without delays), ``speed_matched`` (passes)
   * - R10
     - The clock switch's enable flops run on the pad clocks ahead of the
       test mux, so they never see ``scan_clk`` and cannot shift.
     - low
     - They are left out of scan, with the reason written down (Scan).
     - scan shift simulation with ``clk_fast`` and ``clk_slow`` held low
       (passes: 8 partition chains and 44 top chains, every length as
       traced)
   * - R11
     - Two 512x64 macros side by side are 1,568.96 um wide, which left 31 um
       of a 1,600 um outline for halos. The 1,600 x 850 um outline left
       0.047 mm2 for margins, halos and channels, and the lower macro row
       faced the back of the upper one.
     - high
     - Each row holds one sample buffer and one phase buffer (1,469.97 um).
       The north row is at R0 and the south row at MX, both facing the track
       logic, with 20 um halos and a 10 um margin (Floorplan). The partition
       is estimated at about 1,600 x 1,000 um until the first synthesis.
     - floorplan check (passes, 51.7% at start)
   * - R12
     - A top budget of 2.4 ns and a partition budget of 2.7 ns made exactly
       the 5.1 ns limit with the 0.1 ns spread of the partition ports still
       to fit. With the clock pins on the west edge, the path to the root
       alone was about 2.8 ns at the slow corner with derates.
     - medium
     - The top is budgeted 2.4 ns to the latest partition port and the
       partition 2.5 ns, 4.9 ns in all. The core clock pins enter on the
       north edge next to the hub, and the trunk runs wide on Metal5 and
       TopMetal1.
     - clock insertion and skew script on the final layouts, flat timing
       (see the README's targets table)
   * - R13
     - The SRAM ``A_DIN`` hold time is 0.99 to 1.03 ns at the slow corner
       against 0.35 to 0.38 ns of flop clock-to-output, about -0.71 ns of
       hold slack with equal clock arrival.
     - medium
     - The macro clock pins lead the mean flop arrival by about 0.3 ns,
       inside the 0.6 ns skew limit. One delay cell per SRAM input is
       budgeted beside the macros, about 260 a partition and 90 at the top.
     - sign-off ``slack`` hold (passes in the partition after its ECO
       rounds, +0.085 ns; passes at the top), SRAM clock lead 0.30 ns in the
       partition (flow report)
   * - S1
     - Under a steady speed offset each window still gives exactly 512
       beats, so samples are lost or repeated at the joins. At -1/256 sample
       per sample, output 511 lies at position 509 and positions 510 and 511
       are never sent. At +1/256 two positions are sent twice.
     - high
     - None yet. The beat count and the phase buffer depth would have to
       change, and the interface with them. The case stays open.
     - window-join check (fails as expected, listed)
   * - S2
     - The detector port was timed on the switched core clock, which no port
       carried, so a detector on its own clock took a beat several times
       across a rate switch.
     - high
     - The switched core clock leaves the block on ``det_clk``, and the
       detector samples ``det_*`` on it (Clocks and modes).
     - rate-switch test with a detector on ``det_clk`` (passes on the RTL
       and the final netlists; every ``det_clk`` high pulse is a whole
       source pulse)
   * - S3
     - A slip removed per track at a window start broke the learned dropout
       offsets when neighbors slipped differently. The error was 0.5 sample,
       and nothing is relearned in dropout.
     - medium
     - One common slip, from the common phase, is removed from all 16 tracks
       (Start states and slips).
     - slip-offset check of the model (passes at 4 taps, fails at 3 taps
       because the neighbors track within 0.2 sample, listed),
       ``dropouts`` (passes)
   * - S4
     - A capture reset alone gave the buffer in replay back to capture, so a
       replayed window mixed two captures.
     - high
     - The level handshake keeps a buffer in replay with the core until its
       replay ends, because capture's synchronized ``held`` resets to 1
       (Buffers and ownership, Resets).
     - ``resets`` (passes)
   * - S5
     - The learned offsets carried a velocity term ``v*d``, which changes sign in
       the backward pass. That is an error of ``2*v*d`` a hop, 0.25 sample on
       track 0 in the worked case.
     - medium
     - Every neighbor phase is compensated by 2v, the velocity times its
       two-step delay, in both passes. The offsets are negated with the
       phases for the backward pass (Phase accumulator and dropout bridge,
       Start states and slips).
     - bridge-velocity check of the model (fails on a track that locked
       half a symbol off before its dropout, listed), ``dropouts`` (passes)
   * - S6
     - A reset of one domain cleared, asynchronously, flops that running
       logic in the other domain was reading.
     - high
     - No reset touches another domain's flops. Each side sees the other's
       reset through its own synchronizers of the level handshake (Resets).
     - ``resets`` (passes), sign-off ``crossings`` (passes at both
       levels)
