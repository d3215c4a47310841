Garua-TRE specification
=======================

Garua-TRE is the timing-recovery replay engine of an enterprise tape drive
controller. When a data set fails to decode, its stored read-back samples are
replayed on all 16 tracks. A sequencer runs a forward and a backward timing
loop over each 512-sample window, smooths the two phase estimates, and sends
every track's sample re-timed at the smoothed phase to the detector, together
with a dropout flag for each track.

The block is built in IHP SG13G2 and runs at 115 MHz (``clk_fast``) at the
slow corner, or at 76.7 MHz (``clk_slow``) when the tape is speed-matched to
the host. It has two levels. The partition ``tre_partition`` holds four
tracks and their buffers, and is hardened once and placed four times
(``u_part0`` to ``u_part3``, tracks 0-3 up to 12-15). The top ``garua_tre``
holds capture, the sequencer, the common velocity loop, the output FIFO, the
register ring node and the clock and reset logic.

Normal operation
----------------

Before the first window of a data set the host sets the slicer threshold
and the loop gains for acquisition (see "Acquisition"). Every window then
passes through these steps:

1. Capture writes 512 consecutive ``cap_valid`` beats (one window) into a
   sample buffer on ``cap_clk``. It claims the buffer at the window's first
   beat.
2. When the last beat is written, the buffer is handed to the core domain.
3. The sequencer replays the window forward. Each track's loop estimates its
   phase at every sample, and the phase path is stored in the phase buffer.
4. The sequencer replays the window backward. The same loops run in reverse
   time, and each track's output interpolator samples the window at the mean
   of the forward and backward phases. The window's ``N`` re-timed beats go
   to the detector latest position first, and ``det_last`` marks the last
   one. A backward pass ends with 20 drain ticks, so every beat of a window
   leaves before the next window starts.
5. The buffer is released to capture.

A window lasts 512 ``cap_clk`` cycles, which is 1,177 core cycles at both
rates (50 MHz against 115 MHz, and 33.3 MHz against 76.7 MHz). The replay of
a window must end within 1,100 core cycles of its last capture beat, or, for
a window that waits for a flush window, of the flush window's end, so one
window is always replayed before the next is complete.

Numbers and formats
-------------------

All arithmetic below is exact integer arithmetic. ``>>`` is an arithmetic
shift right (a floor division by a power of two), ``sat16`` clamps to a
signed 16-bit range and ``sat24`` to a signed 24-bit range, and
``clamp(a, lo, hi)`` clamps to ``[lo, hi]``. Registers and ports hold
two's-complement values, except the thresholds ``SLICE_TH``, ``DROP_LO`` and
``DROP_HI``, which are unsigned.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Sample ``x``, re-timed sample ``y``
     - signed 8 bits
     - -128 to 127
   * - Track phase ``phi``, stored phase, velocity ``v`` as the tracks see it
     - signed 16 bits, 12 fraction bits (Q4.12)
     - -8.0 to 8.0 samples
   * - Velocity integrator ``V``
     - signed 24 bits, 20 fraction bits (Q4.20)
     - ``v = (V + 128) >> 8``
   * - Common phase ``Q``
     - signed 20 bits, 12 fraction bits
     - removed to within half a sample at each window start
   * - Learned offsets ``off_lo``, ``off_hi``
     - signed 16 bits, Q4.12
     -
   * - Phase error ``e``
     - signed 10 bits
     - -256 to 256
   * - Envelope ``env``
     - unsigned 12 bits, 4 fraction bits
     - 0 to 2,048
   * - Interpolator coefficient ``C``
     - signed 12 bits, 10 fraction bits
     -

Configuration values come from ring registers, which the core copies
between windows (see the interface specification), and have these reset
values: ``SLICE_TH`` 24, ``DROP_LO`` 10, ``DROP_HI`` 20, ``KP_SHIFT`` 0,
``KI_SHIFT`` 4, ``OFF_SHIFT`` 5.

Passes and streams
------------------

Each window covers its own span of the tape, and the spans of consecutive
windows meet exactly. The forward stream of window ``n`` runs ``M`` = 8
samples behind its buffer, ``s[p] = x_n[p - 8]``, so that the span can end
inside the buffer by the largest tap reach. Positions before the buffer come
from the tail, the last 13 samples of the previous replayed window held in
the core domain (``tail[k] = x_{n-1}[499 + k]``):

.. list-table::
   :header-rows: 1

   * - Stream position ``p``
     - Normal window
     - Fresh window
     - Flush window
   * - -6
     - ``tail[0]``
     - buffer address 0
     - ``tail[0]``
   * - -5 to 7
     - ``tail[p + 5]``
     - buffer address 0
     - ``tail[p + 5]``
   * - 8 to 519
     - buffer address ``p - 8``
     - buffer address ``p - 8``
     - ``tail[12]``
   * - 520, 521
     - buffer address 511
     - buffer address 511
     - ``tail[12]``

Each track has a 13-sample delay line ``L[0..12]``, ``L[0]`` being the
newest. Tick 0 of the forward pass loads it in parallel, ``L[j] = s[-j]``
for ``j`` = 0 to 5 and ``s[-5]`` above, and ticks 1 to 521 each read
``s[r]`` and shift the line. Output step ``c = r - 6`` sees stream positions
``c - 6`` to ``c + 6``, position ``c + k`` being ``L[6 - k]``. The line
freezes after tick ``N + 6``, but buffer reads go on to tick 519 so that
every read of addresses 499 to 511 is copied into the next tail. A normal
forward pass copies that tail into place at its tick 0.

The backward stream is ``s_b[q] = s[N - 1 - q]``. Tick 0 of the backward
pass loads ``L[j]`` from the frozen forward line, ``L[j] = L_f[7 - j]``
(which is ``s[N - 1 + j]``) for ``j`` = 0 to 7, and ``L[7]`` above. Ticks 1
to ``N + 5`` read ``s_b[r]``, from the buffer or the tail by the table
above, and the read of tick ``N + 5`` is never used. Twenty drain ticks
follow, which read nothing and carry the last beats out (see "Window timing
and stall").

The 13-sample tail is sized for up to 5 taps, which reach ``c - 5`` to
``c + 5``. At 6 taps the outermost tap at a join would read ``tail[0]`` or
address 511 in place of a true sample, so the tail would need 14 entries.

The loop phase ``phi`` of a pass is measured in its own stream positions, so
a backward phase is the negative of a forward phase at the same point on the
tape. Output step ``c`` of the forward pass lies at tape position
``512 n - 8 + c + phi[c] / 4096``.

Interpolator
------------

The interpolator has ``T = INTERP_TAPS`` taps, set to 4 (the run record on
interpolator taps gives the tracking at 3 and 4). Tap ``m`` (0 to ``T - 1``)
sits at offset ``t_m = m - floor((T - 1) / 2)``, so the 4 taps sit at -1, 0,
1 and 2 and reach stream positions ``c - 5`` to ``c + 5``.

The coefficient table has 64 rows, one per 6-bit fraction ``mu``. With
``u = mu / 64``, the Lagrange coefficient of tap ``m`` is the product over
``j != m`` of ``(u - t_j) / (t_m - t_j)``. In integers, with
``A = 1024 * prod(mu - 64 t_j)`` and ``B = prod(t_m - t_j) * 64^(T-1)``
(products over ``j != m``), ``C[mu][m] = floor((2A + B) / (2B))`` after both
``A`` and ``B`` are negated if ``B < 0``. This rounds half up. For 4 taps at
``mu = 32`` the row is -64, 576, 576, -64.

To interpolate a stream at output step ``c`` with phase ``p``:

1. ``ps = clamp(p, -16384, 16383)`` (-4.0 to just under 4.0 samples).
2. ``i = ps >> 12`` (-4 to 3) and ``mu = (ps >> 6) & 63``.
3. Tap ``m`` reads position ``c + i + t_m``, which is ``L[6 - i - t_m]``.
4. ``y = clamp((sum_m C[mu][m] * tap_m + 512) >> 10, -128, 127)``.

Each track has two interpolators of the same kind: the loop interpolator,
which runs in both passes at the loop phase ``phi[c]``, and the output
interpolator, which runs in the backward pass at the smoothed phase.

Timing error detector and dropout detector
------------------------------------------

The slicer gives ``d = +1`` if ``y > SLICE_TH``, ``-1`` if ``y < -SLICE_TH``
and 0 otherwise. The error of output ``c`` is
``e[c] = d[c-1] * y[c] - d[c] * y[c-1]`` (Mueller and Muller, signed so
that a late sample gives a negative error), where
``y[-1]`` and ``d[-1]`` are the detector history of the pass's start state.

The dropout detector follows each loop output ``y[k]``:

- ``env_k = clamp(env_{k-1} + ((16 * |y[k]| - env_{k-1}) >> 4), 0, 4095)``
- if ``dr_{k-1}`` is 1, ``dr_k = 0`` when ``env_k > 16 * DROP_HI`` and 1
  otherwise; if it is 0, ``dr_k = 1`` when ``env_k < 16 * DROP_LO`` and 0
  otherwise.

``env_{-1}`` and ``dr_{-1}`` are the start state. The interpolator and
detector take four steps, so the loop sees the error ``E[c] = e[c - 4]``
(0 for ``c < 4``) and the usable flag ``u[c] = not dr_{c-4}`` (for
``c < 4``, ``not dr_{-1}``).

Phase accumulator and dropout bridge
------------------------------------

Track 0 has no lower neighbor and track 15 no upper one; every other track
has both, across partition edges too. At output step ``c`` a track sees each
present neighbor ``x`` two steps late: ``nb_x[c] = phi_x[max(c - 2, 0)]``
and ``nu_x[c] = u_x[max(c - 2, 0)]``. The compensated neighbor phase is
``n_x = nb_x[c] + 2 v[c]``, which removes the velocity term from the two
steps of delay in either pass.

At each output step every track updates, all at once, from its step-``c``
values:

- If ``all_drop[c]`` is 1: ``phi[c+1] = sat16(phi[c] + v[c])``.
- Else if ``u[c]`` is 0 (the track is in dropout): with ``b_x = n_x +
  off_x[c]``, ``b`` is ``floor((b_lo + b_hi) / 2)`` with both neighbors
  present and the one ``b_x`` otherwise, and ``phi[c+1] = sat16(b + v[c])``.
  A neighbor in dropout contributes its own bridged phase, so a run of
  dropped tracks is filled from both ends.
- Else: ``phi[c+1] = sat16(phi[c] + v[c] + (E[c] >> KP_SHIFT))``.
- For each present neighbor ``x``, if ``u[c]`` and ``nu_x[c]`` are both 1:
  ``off_x[c+1] = sat16(off_x[c] + ((phi[c] - n_x - off_x[c]) >>
  OFF_SHIFT))``. Otherwise the offset holds.

Only ``phi`` and the offsets change at output steps. They hold during the
first six reads and the drain.

Velocity loop
-------------

The loop has seven register stages from a track's error register to the
accumulators. Every stage advances once per output step; ``X[c]`` is the
register's value at output step ``c``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Update
   * - 1
     - track error register
     - holds ``E[c]`` and ``u[c]``
   * - 2
     - partition partial sum (``perr_`` port)
     - ``PS[c+1] = sum of E[c] over the partition's tracks with u[c] = 1``,
       ``PC[c+1]`` = their count
   * - 3
     - top receive register
     - ``R_p[c+1] = PS_p[c]``, ``RC_p[c+1] = PC_p[c]``
   * - 4
     - top 4-input sum
     - ``S[c+1] = sum_p R_p[c]``, ``K[c+1] = sum_p RC_p[c]``
   * - 5
     - velocity integrator
     - ``V[c+1] = sat24(V[c] + ((S[c] + rest[c]) >> KI_SHIFT))``,
       ``rest[c+1]`` the low ``KI_SHIFT`` bits of ``S[c] + rest[c]``,
       ``Z[c+1] = (K[c] == 0)``
   * - 6
     - top send register (``vel_`` port)
     - ``VS[c+1] = sat16((V[c] + 128) >> 8)``, ``ZS[c+1] = Z[c]``
   * - 7
     - partition velocity register
     - ``v[c+1] = VS[c]``, ``all_drop[c+1] = ZS[c]``

The accumulators of this loop are the 16 track phases ``phi``, which take
``v`` at stage 7 plus their own proportional term from stage 1 directly. The
learned offsets see the velocity one register later, through the
compensated neighbor phase, and are slow averages outside the loop, so the
8-cycle limit is judged on ``phi`` alone.

The integrator carries the remainder of its scaling into the next step
instead of rounding it. A rounded scaling adds 1/32 LSB to ``V`` a step on
average, which the proportional path then cancels in every track's phase but
not in ``Q``, so the track phases would walk away from ``Q`` by about one
sample in 250 windows. ``v`` is rounded half up, ``(V + 128) >> 8``, which
moves ``Q`` and the tracks alike.

The remainder is still cleared at tick 0 of every pass and is not part of
the forward end state, so a smaller walk is left. At ``KI_SHIFT`` 4 the
remainder dropped at the end of a forward pass is 0 to 15 (7.5 on average)
in units of ``S``, and ``V`` loses 0.47 LSB a window. The loop makes this up
with a mean error of 7.5 / 16 = 0.47 LSB per track a window, which goes into
the track phases and not into ``Q``. The tracks therefore move away from
``Q`` by one sample in about 8,700 windows (89 ms of replay at full speed).
At ``KI_SHIFT`` 2, the acquisition setting, the remainder is 0 to 3 and the
mean error 1.5 / 16 = 0.094 LSB per track a window, so the walk takes about
43,700 windows. A fresh window sets ``Q`` and the track phases back to zero.

A forward pass is 538 ticks of the stall enable: 522 read ticks (``r`` = 0
to 521) and 16 drain ticks. A backward pass is ``N + 26`` ticks: ``N + 6``
read ticks (``r`` = 0 to ``N + 5``) and 20 drain ticks. Loop steps are the
ticks with ``r >= 6``, so output step ``c = r - 6`` runs to 531. Stages 2 to
5 load their start values at tick 0 and advance only at loop steps: ``PS =
0``, ``PC = 4``, ``R = 0``, ``RC = 4``, ``S = 0``, ``K = 16``, ``V`` the
start velocity, ``rest = 0`` and ``Z = 0``. Stage 6 holds ``(V + 128) >>
8``. Stages 6 and 7 and the neighbor registers advance at every tick, so at
output step 0 they already hold the start values.

The common phase ``Q`` follows the velocity, ``Q[c+1] = Q[c] + v[c]``. The
window's span and beat count ``N`` come from it (see "Window span"), and in
the forward pass ``phi``, the offsets, ``env``, ``dr`` and the detector
history update only for ``c`` = 0 to ``N - 1``. The error pipeline gives
``E[c] = e[c-4]`` for ``c`` = 4 to ``N + 3`` and 0 outside, and
``u[c] = not dr_{c-4}`` with ``dr_k = dr_{N-1}`` for ``k > N - 1``. The end
velocity is ``V`` at the last tick of the pass, which equals ``V[N + 7]``
because nothing is integrated after it.

Window span
-----------

Step ``c`` lies inside the window's span while
``4096 c + Q[c] < 4096 E - 2048``, with ``E`` = 512 for a normal window and
8 for the flush window. ``N`` is the first step outside it, and at most 515.
In buffer addresses every span is ``[-8.5, 503.5)`` shifted by the start
phase, so the next window takes over exactly where this one stops. Every
partition computes ``Q`` and the span test itself from its own stage 7 ``v``,
and the top does the same for the sequencer, ``det_last`` and ``BEATS``.

Once acquired as "Acquisition" describes, the loop tracks a speed offset of
at least 1/256 sample per sample either way. A window then covers
``512 / (1 + v)`` positions. At exactly +1/256 the count is 510, or 511
when the start phase is below -0.492 sample (512 while the velocity is
acquired). At -1/256 it is 514, or 515 when the start phase is below -0.492
sample, and 513 never occurs. The range is therefore 510 to
515, and the RTL must work for every ``N`` from 506 to 515.

Beyond the tracked range nothing is clamped and no window is marked. Worked
from the span rule over every start phase, ``Q`` stays inside the
interpolator's clamp of 4 samples for offsets from -1.44/256 to +1.75/256
(``v`` from -23 to +28 LSB), before track skew and loop lag are added. At
+2/256 ``Q`` reaches 4.45 samples at the end of a window, so the last
outputs are interpolated at a clamped phase. Below about -1.49/256 step 515
still lies inside the span, ``N`` stays at 515 and the start phase falls
below -0.5 sample. It then drops further with every window, slowly at
-1.5/256 and by about one sample a window at -2/256, until the phases reach
the clamp. A count below 505 would need a slip above 7, which the 4-bit slip
cannot carry.

The first window after a core reset, a window that capture marks as
following a dropped window or a capture reset, and the first window after a
flush are fresh. A fresh window starts from the reset state, has slip 0 and
no tail, and reads buffer address 0 in place of the tail. Its first 8
forward steps lie ahead of its first sample and would be re-timed from
copies of sample 0, so they are not sent. A fresh window sends ``N - 8``
beats, backward beats 0 to ``N - 9``, and ``det_last`` is on beat ``N - 9``.
The partitions still produce all ``N`` beats, and the top drops the last 8.
Its path rows and ``BEATS`` still cover all ``N`` steps. The window next to a
dropped window therefore carries nothing over the gap.

The last window of a data set holds back the positions past its span
(``x[504]`` to ``x[511]``). A write of 1 to ``CTRL.FLUSH`` requests a flush.
Once idle with no full buffer, the core replays a flush window from the tail
alone, with ``E`` = 8 and ``tail[12]`` past the tail. Its passes are as long
as any other (538 ticks forward and ``N + 26`` backward). It is not fresh,
sends all of its ``N`` beats (8 at zero offset, 7 to 9 at 1/256) with
``det_last`` on the last, counts as a replayed window and uses a bank, and
the window after it is fresh. A flush with no tail held (after a core reset
or another flush) only clears the request.

A flush costs about 580 core cycles, while a window leaves only 1,177 -
1,083 = 94 cycles spare at 515 beats. If the next data set follows at once,
its first window waits for the flush, and its third window finds the buffer
of the first still in replay and is dropped. The host must therefore leave
at least 400 core cycles (3.5 us at full speed, 5.2 us speed-matched)
between the last capture beat of a data set and the first beat of the next
when it requests a flush.

Start states and slips
----------------------

The forward end state of window ``n`` is ``phi[N]`` and the offsets of each
track after step ``N - 1``, ``env_{N-1}``, ``dr_{N-1}``, the history
``(y[N-1], d[N-1])``, ``V_end`` and ``Q[N]``.

The next window starts from the saved state less the slip ``sigma = 512 -
N`` of this window (-3 to +2 in the tracked range), and that is the slip
applied at its start: ``Q = Q[N] - 4096 sigma`` and every track starts at
``phi[0] = sat16(phi_end - 4096 sigma)``. The slip comes from the count and
not from rounding ``Q[N]``, because the steps are ``1 + v`` apart and a
rounding interval is one sample wide. For example at +1/256 with the window
starting at -0.496 sample, step 510 falls at 511.496 and step 511 at
512.500, so ``N`` = 511, while the rounded end phase 1.500 would give a slip
of 2 and send one position twice. The start phase lies in ``[-2048, 2048 +
|v|)``. The same ``sigma`` is removed from all 16 tracks, so the learned
offsets stay valid. A fresh window starts from the reset state: ``phi``,
offsets, history, ``V`` and ``Q`` zero, ``env`` 1024 (64.0), ``dr`` 0.

The backward pass of window ``n`` starts from its own forward pass:
``phi[0] = sat16(-tau_f[N-1])``, ``V = V_end``, each offset
``off_x = sat16(-off_x_end)``, ``env`` and ``dr`` as at the forward end, and
the detector history ``(0, 0)``. It runs ``N`` output steps.

The velocity keeps its sign. The backward phase is the negative of the
forward phase, but the backward stream also runs the other way, so the
backward phase grows by ``+v`` a step in its own positions, as the forward
one does.

Acquisition
-----------

A fresh window starts every track at phase 0 and the velocity at 0, wherever
the symbol instants of the tape lie, so the loops must find the phase of
every track and the speed offset within the first window. At the reset
values of ``SLICE_TH`` and ``GAINS`` they often do not, so the host sets both
before a data set. Below, ``L`` is the sample level at a symbol instant (90
in the test cases, 70 in ``config``).

.. list-table::
   :header-rows: 1

   * - Register
     - Before the first window of a data set
     - While the data set is tracked
   * - ``SLICE_TH``
     - 0.55 L to the nearest code (50 for L = 90, 39 for L = 70)
     - unchanged
   * - ``GAINS``
     - 0x0520 (``KP_SHIFT`` 0, ``KI_SHIFT`` 2, ``OFF_SHIFT`` 5)
     - 0x0520, or narrower tracking gains once the first window has been
       replayed

Like every configuration register, both are written while the core is idle
with no window waiting, so the sender pauses after the first window if the
host wants narrower gains (a larger ``KI_SHIFT``, or ``KP_SHIFT`` 1). A
window runs at the values it started with, even across a ring reset. A ring
reset returns both registers to their reset values, so the host writes them
again before the next window.

The threshold shapes the detector's mean error against the phase offset. At
the reset value of 24 (0.27 L) the mean error has a second restoring zero at
half a symbol, behind repelling zeros about 0.375 sample either side, and a
track that starts or slips further out than that locks half a symbol off
and stays there. At 0.55 L the zero at half a symbol repels, so every offset
is pulled back to the symbol instant. The integrator gain matters at a cold
start near 1/256. The proportional path alone would need a mean error of 16
codes at ``KP_SHIFT`` 0 to hold that offset, close to the largest that the
detector gives, so the tracks slip until the integrator has taken up
most of the offset. ``KI_SHIFT`` 2 takes it up four times faster than the
reset value of 4.

The tracking and bridge checks apply the procedure with ``SLICE_TH`` at 0.55
L from window 0 and with ``KP_SHIFT`` 0 and ``KI_SHIFT`` 2 in window 0. From
window 1 on each case runs with its own gains, so the tracking gains of ``config``
and ``slow_integrator`` are tested after acquisition too. With
``--reset-values`` the checks run each case as it is configured, which is the
reset values in all but those two.

.. list-table::
   :header-rows: 1

   * - Check
     - Without the procedure
     - With the procedure
   * - ``tests/check_tracking.py``, track-windows off lock (of 2,240)
     - 221
     - 0
   * - ``tests/check_bridge_velocity.py``, largest bridged error (limit
       0.1 sample)
     - 0.495 forward, 0.502 backward
     - 0.066 forward, 0.077 backward

Without the procedure a cold start near 1/256 leaves tracks half a symbol
off for good. In ``speed_offset``, at 0.004 from the first sample, 46 of the
192 track-windows are off, and a core reset in mid-tape does the same to 40
of the 160 of ``core_reset``.

The procedure has these limits:

- The threshold must follow the real level. On the test cases the tracking
  check passes with ``SLICE_TH`` from 0.50 L to 0.62 L, and up to 0.64 L
  with ``KI_SHIFT`` 2 kept, and it fails at 0.46 L and 0.68 L (option
  ``--slice-percent``). A threshold set for one level therefore holds only
  while the level stays within about 10% of it (13% downwards with
  ``KI_SHIFT`` 2 kept). The block does not measure the level, so the host
  must know it.
- The test cases start every track at fixed phases and one level each.
  ``tests/check_cold_start.py`` replays 96 fresh data sets of 4 windows
  from fixed seeds, each track's symbol instants at a random offset of up
  to half a sample, the speed offset within 1/256, the level from 60 to 120
  and the noise from 1 to 3 codes. Under the procedure 7 of its 6,144
  track-windows are off lock, all in window 0 while the loops acquire
  (worst mean distance 0.328 sample), and at the reset values 1,986 are
  off. Its later windows are all locked, but that does not hold for every
  start. A track that starts close to half a symbol off, even at zero speed
  offset, can stay off lock through the second window, and rarely into the
  third.
- ``KI_SHIFT`` 2 lets more noise into the velocity. Kept for tracking, it
  gives ``offset_plus`` 5 dropout flags more than 64 samples from any
  dropout (track 8 in window 1, next to a run of 13 samples near zero).
  With the case's own gains from window 1 on there are none (option
  ``--keep-gains`` against the default).
- A window that is fresh later, after a core or capture reset, an overrun
  or a flush, acquires with the gains that ``GAINS`` then holds. The test
  cases still lock at 0.55 L with ``KI_SHIFT`` 4 there, but at 0.64 L one
  track-window of ``core_reset`` does not. A host that has written narrower
  gains should therefore write 0x0520 again before a reset or flush that it
  starts.

Smoother and output
-------------------

The forward pass writes ``tau_f[c] = phi[c]`` of each track to row ``c`` of
the phase path, and the top writes ``{3'b0, K[c], V[c]}`` to row ``c`` of
the velocity path, for ``c`` = 0 to ``N - 1``. Rows 0 to 511 are the macros
and rows 512 to 514 are flops beside them, held with the bank. A core reset
clears the velocity path's flop rows to 0 and leaves the phase path's, like
the macro rows, as they were. At backward step ``c'`` (forward step ``N - 1 - c'``) the
smoothed phase is ``phi_s[c'] = (phi_b[c'] - tau_f[N - 1 - c']) >> 1`` and
the output interpolator gives ``y_out[c']``. Beat ``c'`` carries
``y_out[c']`` of every track in ``det_data`` and the backward pass's
``dr_{c'}`` in ``det_dropout``, and ``det_last`` is high on the last beat
sent only, beat ``N - 1`` (or ``N - 9`` for a fresh window).

The detector therefore receives each window in reverse time, latest position
first, and takes its windows by ``det_last``. It does not count beats.

Window timing and stall
-----------------------

.. list-table::
   :header-rows: 1

   * - Window step, at 515 beats
     - Core cycles
   * - Window-full handshake into the core domain
     - 4
   * - Forward pass, 522 read ticks and 16 drain ticks
     - 538
   * - Backward pass, the load tick, 520 reads and 20 drain ticks
     - 541
   * - Margin
     - 17
   * - Total
     - 1,100

The drain ticks take the last beats through the output interpolator and
into the output FIFO, so with ``det_ready`` high the last beat of a window
is offered within its own backward pass. The testbench's sustained workload,
which has no flush window, measures the most core cycles from a window's last
capture beat to its last detector beat as ``window_cycles``, and it must not
exceed 1,100.

The replay pipeline advances on one enable, ``adv``. The sequencer drops it
when the output FIFO could not take every beat already in flight. The enable
reaches each partition through its ``seq_adv`` port register, and the top
takes its own copy through a matching register, so every gated register and
every SRAM read enable at both levels sees the same value on the same edge.
A stall therefore freezes both levels exactly, and the detector output does
not depend on when ``det_ready`` falls. The drain ticks stall like any other
tick. Only the backward pass produces beats, but the sequencer holds back
ticks in either pass while the FIFO is close to full, so a forward pass can
also wait when ``det_ready`` is low at the end of the window before it.

Buffers and ownership
---------------------

Each partition has two 2-port 512x32 sample buffers (word = 4 tracks x 8
bits, track ``4p + j`` in bits ``8j+7:8j``), written on port A by
``cap_clk`` and read on port B by the core clock, and two 1-port 512x64
phase buffers (track ``4p + j`` in bits ``16j+15:16j``). The top has two
1-port 512x32 velocity buffers. Rows 512 to 514 of every phase and velocity
bank are flops beside the macros.

Capture counts ``cap_valid`` beats in windows of 512. At a window's first
beat it claims the buffer after the one it claimed last, if that buffer is
free. If it is not free, the whole window is discarded, even if the buffer
is freed part way through, and the overrun count rises by one. A discarded
window claims nothing, so the next window asks for the same buffer. A
capture reset forgets which buffer was claimed last, so the first claim
after it takes either free buffer, buffer 0 first. A replayed window is
therefore never a mix of two captures.

Ownership passes with a four-phase level handshake for each buffer ``b``,
which keeps every flop of the crossing in its own domain:

- Capture raises ``full[b]`` when the last word of a window is written to
  every partition, and lowers it once it sees ``held[b]`` high.
- The core raises ``held[b]`` when it starts the replay of ``b`` and lowers
  it once the backward pass has read the last word and ``full[b]`` is low.
- Capture sees ``b`` as free only when ``full[b]`` is low and its
  synchronized ``held[b]`` is low.

Capture passes the order with the full flags as one signal, ``older``,
which names the buffer that holds the older full window. It is updated one
``cap_clk`` cycle before a full flag rises and holds while either flag is
high. Each buffer also has a fresh mark, written when the buffer is claimed
and set when its window follows a dropped window or a capture reset. Both
settle at least one ``cap_clk`` cycle before the full flag that they go
with, so the core's synchronized copies are valid when it sees ``full``. We
use one order signal and not a flag per buffer because a buffer can be
refilled while the other stays full (a second core reset during a replay),
and two per-buffer flags can then both claim to be newer. The core always
takes the older full buffer, after a core reset too, so windows go out in
tape order.

For example, take window 12 in replay from buffer 0 at full speed, with its
last capture beat at 0 us, and a 15 us core reset from 1 us. Window 13
completes in buffer 1 at 10.24 us, and window 14 fills buffer 0, which the
reset freed. After the release the core replays 13, fresh, from about
16.1 us to 25.5 us, so window 15 (first beat at 20.48 us) finds buffer 1
still in replay and is dropped. Window 14 follows 13 with the state carried,
and window 16 (30.72 us) takes buffer 1 and is fresh. With a 25 us reset
the core holds buffer 1 for 13 from about 26.1 us to 35.5 us, so 16 is
dropped as well, and 13 (fresh), 14 and 17 (fresh) follow the reset.

Every window, flush windows included, takes the phase and velocity bank
after the one that the last window used, and the first window after a core
reset takes bank 0. The bank in use is that of the window in replay, or of
the last window replayed while the core is idle. Path reads over the ring
and ``BEATS`` always read the other bank, so a window's paths can be read
from the start of the next window until the start of the one after. For
example, with the core idle after window 9, path reads give window 8, and
window 9 becomes readable when window 10 or a flush window starts. Windows
are numbered by replay from 0 at the core reset, so ``WINDOWS`` reads
``n + 1`` once window ``n`` has started.

When the ring sets ``CTRL.HOLD``, the bank that is not in use at that moment
is held. Every later window uses the other bank for both passes, and
``HELD_WINDOW`` gives the held window's number. Clearing ``HOLD`` lets the
next window take the bank after the one that the last window used. A
``HOLD`` that stays set across a core reset holds bank 0 again once the
core leaves reset. ``HELD_WINDOW`` and ``BEATS`` then read 0, the macro rows
of bank 0 and its phase flop rows keep whatever they held before the reset,
its velocity flop rows read 0, and every window uses bank 1 until ``HOLD`` is cleared.

Velocity loop latency
---------------------

From any track's error register to every phase accumulator there are seven
register stages (the table above), and the accumulator is the eighth, within
the limit of eight. Each accumulator updates in one cycle.

Resets
------

Each of ``core_rst_n``, ``cap_rst_n`` and ``ring_rst_n`` is asserted
asynchronously and released through a two-stage synchronizer in its own
clock domain, so its logic leaves reset two cycles after the port rises. A
transfer offered in those two cycles is ignored. No reset changes a flop of
another domain; the other side sees the change through its synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - Effect on the other domains
   * - ``core_rst_n``
     - 60 ns (four ``clk_slow`` cycles)
     - sequencer, partitions' core logic, loops, saved state and tail,
       output FIFO, replay count, held bank, flop rows 512 to 514 of the
       velocity banks, the configuration copy (to the reset values, and to
       the ring's values again before a window can start)
     - a replay in progress stops and ``held`` falls, so capture frees the
       buffer once it has lowered ``full``. Full buffers are replayed whole
       after the reset, older first.
   * - ``cap_rst_n``
     - 121 ns (four ``cap_clk`` cycles at 33.3 MHz)
     - capture, beat count, its ``full`` flags, ``older``, the fresh marks
       and its synchronizers
     - a window being filled is abandoned. A full buffer that waits for the
       core is lost and not counted in ``OVERRUNS``. A buffer in replay
       stays with the core until its replay ends, because capture's
       synchronized ``held`` resets to 1 and then follows the core.
   * - ``ring_rst_n``
     - 160 ns (four ``ring_clk`` cycles)
     - ring node and registers (configuration to reset values, ``RATE`` to
       fast, ``HOLD`` off), a flush request that has not started
     - the clock switch moves to ``clk_fast``. A window in replay finishes
       at the configuration it started with, and the core's copy takes the
       reset values between windows, as it takes a write.

No reset writes an SRAM macro. Each enable and write pin of a macro comes
from a flop of its own that the reset of its domain clears (the velocity
banks' enable is the OR of their own write and read flops), so the assertion
of a reset can only turn a macro's enable and write off.

Capture's two ``held`` synchronizers are released by the port reset itself,
two cycles ahead of the rest of capture. They have followed the core by the
time capture leaves reset, so a beat in capture's first cycle claims a free
buffer like any other.

The detector takes ``core_rst_n`` as its own reset. ``det_valid`` is low
while the reset is asserted, and the detector drops the partial window that
it was taking, whose beats carry no ``det_last``. The first beat after the
release comes more than 500 ``det_clk`` cycles later, after a whole forward
pass, and it starts a new window, which is fresh. The tail and the loop
state are cleared with the core logic.

A window whose replay the reset cut short is not replayed again, except when
the reset falls within one ``cap_clk`` period of the replay start. Capture
can then miss the short ``held`` pulse and keep ``full`` high, so the window
is replayed whole, and fresh, after the release. If capture sees the pulse,
the window is lost. No beat of it has been sent in either case, because
beats come only from the backward pass.

A flush request is kept in the ring domain, so it survives a core reset. It
is served once the core is idle with no full buffer after the release. If
no window has been replayed since the reset, no tail is held and the request
only clears.

Capture restarts after its reset at the first ``cap_valid`` beat after
release, which it takes as a window's first beat. The sender must restart its
windows with the reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Reaches
   * - ``clk_fast``
     - 8.696 ns
     - 250 ps
     - core logic in ``full_speed``
   * - ``clk_slow``
     - 13.038 ns
     - 400 ps
     - core logic in ``speed_matched``
   * - ``cap_clk``
     - 20.0 ns (30.03 ns in ``speed_matched``)
     - 600 ps
     - capture and sample buffer port A
   * - ``ring_clk``
     - 40 ns
     - 1 ns
     - ring node and registers
   * - ``scan_clk``
     - 40 ns
     - 1 ns
     - every scan flop in ``scan_shift``

Hold uncertainty is 50 ps for every clock. ``clk_fast`` and ``clk_slow``
join at a glitch-free switch of two clock gates, and ``CTRL.RATE`` selects
the clock. Each gate's enable passes two stages on the falling edge of its
own clock. Each side also keeps a busy flag, a flop on the same edge that is
high while either of its two enable stages is high, and the other side's
first stage and busy flag wait for that flag to be low. A select that
reverses half way (a ring reset that clears ``RATE`` while the slow side's
first stage is already high) therefore never opens both gates, and every
``det_clk`` phase belongs to one clock. A test mux after the switch selects
``scan_clk`` when ``scan_mode`` is high; ``cap_clk`` and ``ring_clk`` have
their own test muxes. The switched core clock leaves the block on
``det_clk`` beside the detector bus, and the detector samples ``det_*`` on
it, so every beat transfers once across a rate switch.

A rate switch must show no pulse at the switch output shorter than 4.348 ns
(half a ``clk_fast`` period) over 20 switches under traffic, with each switch
complete within 8 ``clk_slow`` cycles of the select change, a reversed one
included. On ``clk_slow`` the core keeps up only while ``cap_clk`` is at
most 512 / (1,100 x 13.038 ns) = 35.7 MHz. The host must therefore slow
``cap_clk`` before it sets ``RATE`` to slow, and set ``RATE`` to fast before
it speeds ``cap_clk`` up. A window caught in a mismatch is dropped by the
overrun rule.

Each sign-off mode fixes the clock by case analysis, so the core registers
are timed on the port clocks by name: ``full_speed`` on ``clk_fast``,
``speed_matched`` on ``clk_slow``, ``scan_shift`` on ``scan_clk``.

Scan
----

Scan is full scan with chains of at most 500 flops. A chain stays inside one
partition or the top, and inside one clock domain, so no lockup latch is
needed. The partition has 11 chains (10 on the core clock and one on
``cap_clk``) and the top 12, declared in the RTL (``scan_in``, ``scan_out``,
``scan_en``, ``scan_mode``). The clock switch's enable stages and busy flags
run on the pad clocks ahead of the test mux and cannot shift, so they are
the only flops left out of scan. The scan shift simulation holds
``clk_fast`` and ``clk_slow`` low. In scan mode each reset synchronizer
passes its port reset straight to its domain, so the tester controls the
resets directly and the synchronizer flops shift like any other.

Floorplan
---------

The outline is an L around the servo controller, which fills the northeast
40% of the width and half of the height; nothing of ours is placed or routed
there. The three base partitions sit in a row along the south edge at R0
with their interface edge facing north. A band of top logic runs above them
across the full width. ``u_part0`` sits in the west arm above the band at
R180, and the hub (sequencer, velocity loop and buffers, ring registers and
the core clock root) fills the rest of the arm, east of ``u_part0``. A west
strip carries capture, the ring node and the neighbor exchange of
``u_part0`` and ``u_part1``, and takes the detector bus to the south pins at
the southwest corner, where the output FIFO sits.

Inside a partition the four SRAMs sit in two rows, each of one sample buffer
(685.49 um) and one phase buffer (784.48 um), 1,470 um of macros a row. The
north row is placed at R0 and the south row at MX, so both rows face the
track logic between them. Halos are 20 um and the core margin 10 um. Channels
between partitions are plain and at most 30 um wide.

Each track has two interpolators (loop and output), so a partition is about
52,000 synthesized cells at 4 taps and the top about 13,000 (9,782
measured), some 4 x 52,000 + 13,000 = 221,000 cells in all. The outline
below follows from the first synthesis at 3 taps and is derived again for
4 taps at 52% starting utilization. The partition's
standard cells take about 0.47 mm2 after scan and ties. At 52% that needs
0.90 mm2 of free core, and the four SRAMs with their halos block another
0.70 mm2. The width is set by the macro rows (685.49 + 784.48 um plus halos
and gaps), which gives a die of 1,660.32 x 1,001.70 um on the row and track
grid. The block then comes to 5,321.76 x 2,525.04 um: three partitions and
two 20.16 um channels across, a 240 um west strip and a 40.32 um east strip
beside the last partition's neighbor pins, and two partition heights with the
band between them.

Power and IR drop
-----------------

Partitions route Metal1 to Metal5 with their grid on Metal5 and TopMetal1 and
their supply pins on TopMetal1. The top routes signals up to TopMetal1 and
uses TopMetal2 for power, joined to each partition by a macro grid. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for over
50 um. The static drop limit of 3% a rail is shared as 1.5% in the partition
and 1.5% at the top, since the two drops add.
