Garua-TRE design review
=======================

The plan was reviewed against the requirements with concrete failing cases
and then changed. Rows R1 to R13 come from the first reading and rows S1 to
S6 from a second reading of the changed plan. Rows T1 to T5 come from a
review of the changes made after the first sign-off, and rows U1 to U19 from
a review of the changed specification and interface. Section names in
parentheses are those of the Garua-TRE specification, or of the Garua-TRE
interface where it is named.

Each row names the testbench run, project script or sign-off check that
covers it. Rows R1 to S6 give its result. Their testbench runs are on the
frozen RTL (commit ``fe38dd1``, 3 taps), and the scripts on the final
netlists and layouts and the sign-off results are from the runs that the
README's targets table names. Rows T1 to U19 name the runs and model checks
of the changed design at 4 taps and give no result here. Where no test
covers a case yet, the row says so.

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
       (passes: 11 chains a partition and 56 at the top, every length as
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
   * - T1
     - At +1/256, with the window starting at -0.496 sample, step 510 falls
       at 511.496 and step 511 at 512.500. A span ending at 511.5 gives 511
       beats, but the slip rounded from the end phase 1.500 was 2, so the
       next window started 0.004 sample after the last beat and one symbol
       was sent twice. The case comes back about every 256 windows.
     - high
     - The slip is taken from the count, 512 - ``N`` (Start states and
       slips).
     - ``tests/check_window_join.py`` (300 windows at +1/256, -1/256 and
       0), ``test_slip`` and ``test_steady_offset`` of
       ``tests/test_model.py``, ``offset_plus``, ``offset_minus``,
       ``offset_zero``
   * - T2
     - A 3-tap table centred on the nearest sample did not fix tracking.
       Its error peak is 0.0625 against 0.0641 times the third derivative,
       and where it changes tap sets at half a sample the output jumps by 37
       codes on a 100-code tone at a quarter of the sample rate, more than
       the slicer threshold.
     - medium
     - 4 taps, with the loop interpolator's long path restructured within
       the same loop latency and the partition outline derived again
       (Interpolator, Floorplan).
     - ``test_tracking`` of ``tests/test_model.py``, ``workload``
   * - T3
     - The core replayed window 12 from buffer 0 while 13 filled buffer 1.
       A 25 us core reset freed buffer 0, 13 completed, 14 filled buffer 0
       and 15 was dropped. On release buffer 0 was taken first, so 14 went
       out before 13, and 13 started from 14's state and tail.
     - medium
     - Capture passes the order with the full flags, and after a core reset
       the older full buffer is replayed first, fresh (Buffers and
       ownership).
     - ``core_reset``, ``test_core_reset_order`` of ``tests/test_model.py``
   * - T4
     - The forward pass needed samples 512 to 520 of the next window about
       516 to 524 core cycles after the window's last beat. With a
       250-cycle gap in ``cap_valid`` they arrived near cycle 596, the
       window ended near 1,160 cycles, and after the last window of a data
       set the wait never ended.
     - medium
     - The span ends inside the window by the largest tap reach, the next
       window starts from the last 13 samples held in the core domain, and
       a flush window sends the positions held back at the end of a data
       set (Passes and streams, Window span).
     - ``joins`` (flush windows after windows 7 and 10), ``test_flush`` of
       ``tests/test_model.py``, ``tests/check_window_join.py``
   * - T5
     - At -1/256 a window covers 514.008 positions, so one window in 128
       gives 515 beats. The velocity buffer had 512 rows, and the 9-bit
       path address could not read rows 512 to 514 over the ring.
     - low
     - Three flop rows per phase and velocity bank, held with the bank, a
       10-bit path address and the ``BEATS`` register (Smoother and output;
       interface, Registers).
     - ``long_window``; ring readback of a held 515-beat window none yet
   * - U1
     - The backward pass ended at its last read tick (``N + 5``), and
       partition outputs change only at ticks, so the last beats of a
       window, the ``det_last`` beat among them, could leave only in the
       next pass. The last window of a data set and a flush window never
       left, and the forward pass could stall on them.
     - high
     - The backward pass has 20 drain ticks after its reads (``N + 26``
       ticks), which stall like any other tick, and the budget counts them:
       4 + 538 + 541 + 17 = 1,100 (Window timing and stall).
     - ``backpressure``, ``joins``, ``workload`` (``window_cycles``)
   * - U2
     - The detector had no reset and no first-beat mark. After a core reset
       cut window 12 at 300 beats, those beats and window 13's were framed
       as one window of about 812 beats.
     - high
     - The detector takes ``core_rst_n`` as its own reset and drops the
       partial window, and a window is framed from the detector's reset or
       the previous ``det_last`` beat (Resets; interface, Top ports).
     - ``core_reset`` (replays cut in windows 2 and 5), ``resets``
   * - U3
     - No port told the detector that a window was fresh. With window k+1
       dropped by an overrun, the detector took the 8 lead-in beats of k+2,
       re-timed from copies of its first sample, as data.
     - high
     - A fresh window does not send its lead-in. It sends ``N - 8`` beats
       with ``det_last`` on beat ``N - 9``, and ``BEATS`` still gives ``N``
       (Window span).
     - ``overrun``, ``core_reset``, ``test_core_reset_order`` of
       ``tests/test_model.py``
   * - U4
     - The step command carried neither fresh nor flush, and nothing said
       which reads come from the tail, so a partition testbench could not be
       written from the interface.
     - medium
     - Ports ``seq_tail``, ``seq_fresh`` and ``seq_flush``, the read rule
       for each kind of window, the backward pass length and the beat
       timing that the top relies on (interface, Partition ports).
     - ``joins`` and ``overrun`` through the top; a testbench of the
       partition alone none yet
   * - U5
     - The core-reset example was wrong at full speed. With a 25 us reset
       from 1 us after window 12's last beat, the core holds buffer 1 for
       window 13 from about 26.1 us to 35.5 us, so 16 is dropped as well as
       15, and 13, 14 and 17 follow the reset, not 13, 14 and 16.
     - medium
     - The example uses a 15 us reset (13, 14, 16) and gives the 25 us
       outcome as well (Buffers and ownership).
     - ``test_core_reset_order`` of ``tests/test_model.py`` (two windows
       complete in the reset), ``core_reset``
   * - U6
     - A flag per buffer saying which full buffer is older could not order
       a refill. After a second core reset freed buffer 0 during its replay,
       buffer 0 was refilled while buffer 1 was full, and both flags read
       newer.
     - medium
     - Capture passes one signal that names the buffer with the older full
       window, updated one ``cap_clk`` cycle before a full flag rises
       (Buffers and ownership).
     - none yet
   * - U7
     - Capture's synchronized ``held`` was released with the rest of
       capture and still read 1 in capture's first cycle, so a beat there
       was dropped and counted although both buffers were free.
     - medium
     - The two ``held`` synchronizers are released by the port reset
       itself, two cycles ahead of capture (Resets).
     - ``resets`` (a beat in the first cycle after each reset)
   * - U8
     - The bank in use was undefined while the core is idle and across a
       core reset with ``HOLD`` set, the first window's number was not
       given, and bank ``n mod 2`` disagreed with the interface's rule.
       With ``HOLD`` set in window 5 and cleared in window 6, window 7 got
       bank 1 by one rule and bank 0 by the other.
     - medium
     - Each window takes the bank after the last window's, the first window
       after a core reset is number 0 in bank 0, the last window's bank
       stays in use while idle, and a ``HOLD`` set across a core reset
       holds bank 0 again (Buffers and ownership).
     - ``ring`` (``HOLD`` under traffic); the idle and core-reset cases
       none yet
   * - U9
     - ``PATH_DATA`` rows 515 to 1,023 were undefined, and nothing said
       whether flop rows 512 to 514 are reset, so a read of a short
       window's rows after a reset could not be predicted.
     - medium
     - Rows 515 to 1,023 read 0. A core reset clears the velocity path's
       flop rows to 0 and leaves the phase path's, like its macro rows, as
       they were (Smoother and output; interface, Registers).
     - none yet
   * - U10
     - After a core reset with both buffers full, the interface had the
       second window follow with its state carried, but window 15, which
       followed the dropped window 14, is fresh.
     - low
     - The interface names the exception (interface, Where requests meet).
     - none yet
   * - U11
     - The integrator remainder is still cleared at tick 0 of every pass,
       while the text said that the walk of the track phases from ``Q`` was
       gone. At ``KI_SHIFT`` 4 the dropped remainder averages 7.5, ``V``
       loses 0.47 LSB a window, and the phases move from ``Q`` by one sample
       in about 8,700 windows.
     - low
     - None in the design. The remainder stays cleared at each pass, and the
       specification states the walk that is left (Velocity loop).
     - ``tests/check_window_join.py`` (300 windows)
   * - U12
     - The text gave 513 beats at -1/256, which never occurs. Over every
       start phase the count is 514, or 515 when the start phase is below
       -0.492 sample, and at +1/256 it is 510, or 511 below -0.492.
     - low
     - Figures corrected (Window span).
     - ``tests/check_window_join.py`` (counts 510 to 515)
   * - U13
     - Nothing was said outside counts of 506 to 515. At -1.5/256 step 515
       is still inside the span, and the start phase leaves half a sample
       and falls further each window, by about a sample a window at
       -2/256. At +2.5/256 ``Q`` reaches 5.4 samples, past the interpolator
       clamp, and a count of 504 would need a slip of 8, which 4 bits cannot
       carry.
     - low
     - None in the design. The specification gives the offsets for which
       ``Q`` stays inside the clamp (-1.44/256 to +1.75/256) and what
       happens beyond them (Window span).
     - none yet
   * - U14
     - ``SLIP`` and "slip 0" could mean a window's own 512 - ``N`` or the
       slip applied at its start. Fresh window 0 with 511 beats and window 1
       with 513 gave -1 or +1, and after a flush the own value, 504, did not
       fit 4 bits.
     - low
     - ``SLIP`` is the slip applied at the start of the last forward pass,
       0 for a fresh window (interface, Registers).
     - ``test_flush`` of ``tests/test_model.py``
   * - U15
     - A core reset one or two core cycles after ``held`` rises gives a
       pulse shorter than a ``cap_clk`` period. Capture can miss it and keep
       ``full`` high, so the window was replayed again, which the interface
       ruled out.
     - low
     - Both outcomes are stated (the window is replayed whole and fresh, or
       lost), and no beat of it has been sent in either (Resets).
     - ``reset_points``
   * - U16
     - A capture reset with a full buffer waiting (window k+1 in buffer 1
       while k is in replay) clears its full flag, and neither the loss nor
       its effect on ``OVERRUNS`` was stated.
     - low
     - The window is lost and not counted, and the next window is fresh
       (Resets; interface, Where requests meet).
     - none yet
   * - U17
     - A flush takes about 580 core cycles against 94 spare a window. If
       the next data set follows at once, its first window waits for the
       flush, and its third finds the buffer of the first still in replay
       and is dropped.
     - low
     - None in the design. The host leaves a capture gap of at least 400
       core cycles after a data set when it requests a flush (Window span).
     - none yet
   * - U18
     - ``FLUSH`` read 1 until the flush started, so a read-modify-write of
       ``CTRL`` to set ``HOLD`` requested a second flush. If the next data
       set's first window filled first, its tail was flushed and that data
       set lost its continuity.
     - low
     - ``FLUSH`` is written with 1 to request, a write of 0 has no effect,
       it always reads 0, and ``STATUS`` bit 3 shows a pending request
       (interface, Registers).
     - none yet
   * - U19
     - Smaller figures. 120 ns is not four ``cap_clk`` cycles at 33.3 MHz
       (120.12 ns), the backward pass has 520 reads and not 521, the
       configuration write rule named a waiting full buffer that no register
       shows, and the tail gives true samples only up to 5 taps.
     - low
     - 121 ns, 520 reads, a write rule that says how the host knows, and a
       tail stated for up to 5 taps (Resets, Window timing and stall,
       Passes and streams; interface, Registers).
     - ``resets`` (at the minimum lengths); the rest none yet
