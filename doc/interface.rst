Garua-TRE interface
===================

This is what is seen at the ports and registers of ``garua_tre`` and of its
partition ``tre_partition``. The behaviour behind it (numbers, passes,
ownership, resets and clocks) is given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_fast``
     - in
     - 1
     -
     - north, near the hub
     - 115 MHz core clock
   * - ``clk_slow``
     - in
     - 1
     -
     - north, near the hub
     - 76.7 MHz core clock for speed-matched operation
   * - ``scan_clk``
     - in
     - 1
     -
     - north, near the hub
     - 25 MHz scan shift clock
   * - ``cap_clk``
     - in
     - 1
     -
     - west
     - capture clock, forwarded with the samples (50 MHz, 33.3 MHz)
   * - ``cap_data``
     - in
     - 128
     - ``cap_clk``
     - west
     - one sample of each track, track ``k`` in bits ``8k+7:8k``
   * - ``cap_valid``
     - in
     - 1
     - ``cap_clk``
     - west
     - ``cap_data`` holds a beat
   * - ``det_clk``
     - out
     - 1
     -
     - south
     - the switched core clock; the detector samples ``det_*`` on it
   * - ``det_data``
     - out
     - 128
     - core
     - south
     - re-timed sample of each track, track ``k`` in bits ``8k+7:8k``
   * - ``det_dropout``
     - out
     - 16
     - core
     - south
     - dropout flag of each track for the beat
   * - ``det_last``
     - out
     - 1
     - core
     - south
     - the beat is the last of its window (its earliest tape position sent)
   * - ``det_valid``
     - out
     - 1
     - core
     - south
     - a beat is offered
   * - ``det_ready``
     - in
     - 1
     - core
     - south
     - the detector takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - 25 MHz register ring clock
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - west
     - ring words arriving
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - west
     - ring words leaving
   * - ``core_rst_n``, ``cap_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     - west
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - ``scan_clk``
     - west
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56 each
     - ``scan_clk``
     - west
     - chains; bits ``11p+10:11p`` belong to ``u_part<p>``, bits 55:44 to
       the top

A beat transfers on a rising edge of ``det_clk`` at which ``det_valid`` and
``det_ready`` are both high. ``det_valid`` stays high and ``det_data``,
``det_dropout`` and ``det_last`` hold until the beat transfers.
``det_ready`` may change in any cycle. The detector bus is timed against
``det_clk`` at its own pin in ``full_speed`` and ``speed_matched``: the
outputs are valid 40% of the period before the next ``det_clk`` edge, and
``det_ready`` must arrive 40% of the period before it.

A window is the beats after the previous beat with ``det_last`` high, or
after the detector's reset, up to and including the next beat with
``det_last`` high. The detector must be reset by ``core_rst_n`` itself, so
that a window cut by a core reset is dropped by both sides. The count
varies with the speed offset, so the detector frames windows by
``det_last`` and never counts beats.

.. list-table::
   :header-rows: 1

   * - Window
     - Beats
   * - Normal, within 1/256 sample per sample
     - 510 to 515
   * - Fresh (``N - 8``, the 8 positions ahead of its first sample are not
       sent)
     - 502 to 507
   * - Flush
     - 7 to 9

A capture beat is taken on each rising edge of ``cap_clk`` at which
``cap_valid`` is high and the capture logic is out of reset. Beats are
counted in windows of 512. ``cap_clk`` must give at least 4 more rising
edges after the edge that takes a window's last beat, which hand the window
to the core. With fewer, the window stays in capture until ``cap_clk`` runs
again.

Register ring
-------------

The block is one node of a register ring on ``ring_clk``. A word is present
on ``ring_in_data`` in each cycle in which ``ring_in_valid`` is high. A frame
is two words, a header and a data word, in consecutive or separate cycles.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - 1 for a write, 0 for a read
   * - 14:12
     - node; this block answers node 0
   * - 11
     - response; 0 in a request
   * - 10
     - reserved, 0
   * - 9:0
     - register address

A frame for another node, or any frame with bit 11 set, leaves on
``ring_out`` unchanged. A word sampled on ``ring_in_data`` at a ``ring_clk``
rising edge is sampled by the next node two edges later. A request for node
0 is carried out and answered with a response frame on ``ring_out``: the
same header with bit 11 set, then the register's value after the access. A
write is answered with what the register kept. Bits outside its fields and
``FLUSH`` read 0, and a write to a read-only or unused address changes
nothing (a write to ``PATH_DATA`` leaves ``PATH_ADDR``). The ring master
keeps one frame at a time on the ring, and sends the next only after the
previous has come back. The response to a request for node 0 leaves within
64 ``ring_clk`` cycles of the request's data word.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x7E51
     - block identifier
   * - 0x001
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``RATE`` (0 ``clk_fast``, 1 ``clk_slow``), bit 1 ``HOLD``,
       bit 2 ``FLUSH`` (a write of 1 requests a flush window, a write of 0
       has no effect, and the bit always reads 0)
   * - 0x002
     - ``STATUS``
     - read
     -
     - bit 0 the core runs on ``clk_slow``, bit 1 a bank is held, bit 2 a
       window is being replayed, bit 3 a flush is requested and has not
       started
   * - 0x003
     - ``HELD_WINDOW``
     - read
     - 0
     - replay number of the window in the held bank, counted from 0 at the
       core reset, kept while ``HOLD`` is clear (0 after a core reset)
   * - 0x004
     - ``WINDOWS``
     - read
     - 0
     - windows whose replay has started since the core reset, modulo 65,536
   * - 0x005
     - ``OVERRUNS``
     - read
     - 0
     - windows discarded by capture at their first beat since the later of
       the core and capture resets, held at 65,535. A window dropped within
       10 core cycles after ``core_rst_n`` rises may not be counted.
   * - 0x006
     - ``SLIP``
     - read
     - 0
     - slip applied at the start of the last forward pass (512 - ``N`` of the
       window before it, 0 for a fresh window), signed, in bits 3:0 and
       sign-extended
   * - 0x007
     - ``BEATS``
     - read
     - 0
     - bits 9:0 count ``N`` of the forward steps inside the span of the window
       in the bank not in use (the held window while ``HOLD`` is set). A fresh
       window sends ``N - 8`` of them as beats.
   * - 0x008
     - ``SLICE_TH``
     - read, write
     - 24
     - bits 7:0 slicer threshold, unsigned, set before a data set as the
       specification's section "Acquisition" asks
   * - 0x009
     - ``DROP_LO``
     - read, write
     - 10
     - bits 7:0 dropout entry threshold, unsigned
   * - 0x00A
     - ``DROP_HI``
     - read, write
     - 20
     - bits 7:0 dropout exit threshold, unsigned
   * - 0x00B
     - ``GAINS``
     - read, write
     - 0x0540
     - bits 3:0 ``KP_SHIFT``, bits 7:4 ``KI_SHIFT``, bits 11:8 ``OFF_SHIFT``,
       set before a data set as the specification's section "Acquisition" asks
   * - 0x010
     - ``PATH_SEL``
     - read, write
     - 0
     - bits 4:0: 0 to 15 a track's stored phase path, 16 the low 16 bits of
       the velocity path, 17 its high 16 bits (``{3'b0, K, V[23:16]}``),
       and 18 to 31 a path that reads 0
   * - 0x011
     - ``PATH_ADDR``
     - read, write
     - 0
     - bits 9:0 row of the next path read
   * - 0x012
     - ``PATH_DATA``
     - read
     -
     - the path word at ``PATH_ADDR`` in the bank not in use. Each read
       increments ``PATH_ADDR`` modulo 1,024. Rows ``N`` to 514 hold what an
       earlier window wrote (a core reset clears the velocity path's rows 512
       to 514, not the phase path's), and rows 515 to 1,023 read 0.

Other addresses read 0. While ``core_rst_n`` is low, the core registers
(``STATUS`` to ``BEATS``, and ``PATH_DATA``) read 0.

The core computes from its own copy of the configuration registers (0x008
to 0x00B). Each bit passes a two-flop synchronizer on the core clock, and
the copy takes the synchronized value only while no window is replayed and
two samples in a row agree. A window is therefore computed throughout at the
configuration it started with, whatever the ring does. A value written
while the core is idle with no window waiting reaches the copy a few core
cycles after the ring takes the data word. A ring write or a ring reset
during a replay reaches the copy when the replay ends, and takes effect at
the next window, or, if a full buffer waits, at the next window or the one
after. A core reset sets the copy to the reset values, and the copy takes
the ring's values again before a window can start.

The host writes the configuration between windows, while no window is in
replay or waiting for it, so that it knows which window takes the new
values. ``STATUS`` bit 2 shows a replay, but no register shows a full
buffer that waits, so the host must also know that every window it has sent
has been replayed or dropped (``WINDOWS`` and ``OVERRUNS`` count them, with
flush windows in ``WINDOWS``).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Capture's first beat of a window in the cycle a buffer is released
     - The buffer counts as free only once capture's synchronized ``held``
       has fallen; a release seen one cycle too late drops the window and
       counts an overrun.
   * - No buffer free at a window's first beat
     - The whole window is discarded and ``OVERRUNS`` rises by one, even if a
       buffer is freed during the window.
   * - ``HOLD`` set during a window
     - The bank not in use is held at once; the window in progress finishes
       in its own bank, and every later window uses that same bank.
   * - ``HOLD`` set while the core is idle
     - The bank not in use is held, which is that of the window before the
       last one replayed.
   * - ``HOLD`` cleared
     - The next window uses the bank after the one the last window used.
   * - ``HOLD`` set across ``core_rst_n``
     - Bank 0 is held again after the release, ``HELD_WINDOW`` and ``BEATS``
       read 0, and every window uses bank 1.
   * - ``PATH_DATA`` read while a window starts
     - The read is served from the bank not in use in the core cycle the
       read reaches the core. Without ``HOLD`` that bank can change at a
       window start, and the word then comes from either window. With
       ``HOLD`` set the word is always from the held window.
   * - ``RATE`` changed during a window
     - The switch completes within 8 ``clk_slow`` cycles and the replay
       continues on the new clock; beats already offered stay on
       ``det_data``. The window can overrun if ``cap_clk`` is too fast for
       the new rate.
   * - ``core_rst_n`` during a transfer
     - ``det_valid`` falls at once and the beats not yet taken are lost. The
       detector, reset by the same signal, drops the partial window. The
       next beat after release is the first beat of a fresh window.
   * - ``cap_rst_n`` during a window
     - The window is abandoned. A buffer in replay stays with the core until
       its replay ends.
   * - ``cap_rst_n`` with a full buffer waiting
     - The window in it is lost and not counted in ``OVERRUNS``, and the
       next window is fresh. If the core takes the buffer in the cycles
       before it sees ``full`` fall, the window is replayed whole.
   * - ``ring_rst_n`` during a frame
     - The frame is lost and no response is sent. ``RATE`` returns to fast.
   * - ``ring_rst_n`` during a replay
     - The window finishes at the configuration it started with. Later
       windows take the reset values, as they would take a write, unless
       the host writes the configuration again first.
   * - ``ring_rst_n`` while the switch to ``clk_slow`` is under way
     - The switch turns back. Every ``det_clk`` phase belongs to one clock,
       and the core runs on ``clk_fast`` again within 8 ``clk_slow``
       cycles of the reset's assertion.
   * - ``ring_rst_n`` with a flush requested
     - A request whose flush window has not started is dropped, and
       ``STATUS`` bit 3 falls. A flush window that has started finishes.
   * - ``FLUSH`` written during a window
     - The request waits, with ``STATUS`` bit 3 high. Once the core is idle
       with no full buffer, the flush window is replayed from the tail of
       the last window. A buffer that fills first is replayed first, and the
       flush then follows it. Write ``FLUSH`` once the last window of the
       data set has been captured. A window still being captured is
       replayed after the flush window, fresh.
   * - ``FLUSH`` with no tail held
     - After a core reset or another flush nothing is replayed, and
       ``STATUS`` bit 3 falls.
   * - ``CTRL`` written back after a read, for example to set ``HOLD``
     - ``FLUSH`` reads 0, so the write requests no second flush.
   * - ``FLUSH`` requested with the next data set following at once
     - The third window of the next data set is dropped unless capture has
       a gap of at least 400 core cycles after the last window of the data
       set.
   * - ``core_rst_n`` with a flush requested
     - The request survives in the ring domain and is served after the
       release. It only clears if no window has been replayed since the
       reset.
   * - ``core_rst_n`` with both buffers full at release
     - The older buffer is replayed first, fresh, and the other follows it
       with the state carried, unless capture marked it as following a
       dropped window or a capture reset, when it is fresh too.
   * - ``core_rst_n`` during a replay
     - The window is not replayed again, and its beats already sent have no
       ``det_last``. A reset within one ``cap_clk`` period of the replay
       start, before any beat is sent, either replays the window whole and
       fresh after the release or loses it.
   * - Beat or frame in the two cycles after a reset's release
     - Ignored.
   * - Capture beat in the first cycle after capture leaves reset
     - Taken as a window's first beat, and it claims a free buffer.

Partition ports
---------------

Every partition port is registered on its own side, and the top registers the
other side, so every path between the levels runs from flop to flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - LEF edge
     - Function
   * - ``core_clk``, ``cap_clk``
     - in
     - 1 each
     -
     - north
     - switched core clock and capture clock
   * - ``core_rst_n``, ``cap_rst_n``
     - in
     - 1 each
     - asynchronous assert
     - north
     - resets from the top's synchronizers
   * - ``smp_we``, ``smp_buf``, ``smp_addr``, ``smp_data``
     - in
     - 1, 1, 9, 32
     - ``cap_clk``
     - north
     - sample write to buffer ``smp_buf`` at ``smp_addr``
   * - ``seq_adv``
     - in
     - 1
     - core
     - north
     - stall enable; its port register is the partition's copy
   * - ``seq_first``, ``seq_dir``, ``seq_rd``, ``seq_sbuf``,
       ``seq_addr``, ``seq_tail``, ``seq_pbank``, ``seq_slip``
     - in
     - 1, 1, 1, 1, 9, 1, 1, 4
     - core
     - north
     - step command, valid where ``seq_adv`` is high: tick 0 of a pass,
       pass direction (1 backward), read tick, sample buffer, read address,
       read from the tail, phase bank, slip applied at tick 0 of a forward
       pass
   * - ``seq_fresh``, ``seq_flush``
     - in
     - 1, 1
     - core
     - north
     - the window is fresh, or is the flush window. Set from tick 0 of the
       forward pass and constant for the whole window, never both high
   * - ``vel_v``, ``vel_zero``
     - in
     - 16, 1
     - core
     - north
     - velocity loop stage 6 (``VS``, ``ZS``)
   * - ``perr_sum``, ``perr_cnt``
     - out
     - 12, 3
     - core
     - north
     - velocity loop stage 2 (``PS``, ``PC``)
   * - ``rt_valid``, ``rt_data``, ``rt_dropout``
     - out
     - 1, 32, 4
     - core
     - north
     - one re-timed beat of the four tracks
   * - ``reg_slice_th``, ``reg_drop_lo``, ``reg_drop_hi``,
       ``reg_kp_shift``, ``reg_off_shift``
     - in
     - 8, 8, 8, 4, 4
     - core
     - north
     - configuration from the core's copy, which changes only while no
       window is replayed
   * - ``reg_rd``, ``reg_bank``, ``reg_addr``, ``reg_track``
     - in
     - 1, 1, 10, 2
     - core
     - north
     - path read of one track's stored phase
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 16
     - core
     - north
     - path read result, a fixed number of cycles after ``reg_rd``
   * - ``nbr_lo_in``, ``nbr_lo_out``
     - in, out
     - 18, 17
     - core
     - west
     - lower neighbor: in ``{present, u, phi}``, out ``{u, phi}`` of the
       partition's first track
   * - ``nbr_hi_in``, ``nbr_hi_out``
     - in, out
     - 18, 17
     - core
     - east
     - upper neighbor, the same for the partition's last track
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 11, 11
     - ``scan_clk``
     - north
     - scan

A tick is a cycle in which the partition's registered copy of ``seq_adv`` is
high, and the step command in the port registers is then carried out.
Between passes the top holds ``seq_adv`` low. ``rt_valid``, ``perr_`` and
``nbr_`` registers change only at ticks, so the top takes each value exactly
once. Path reads and configuration do not depend on ``seq_adv``.

A forward pass has 538 ticks, with ``seq_rd`` high at ticks 0 to 521. A
backward pass has ``N + 26`` ticks, with ``seq_rd`` high at ticks 0 to
``N + 5``, and the next ``seq_first`` can come at the tick after its last.
Each partition finds ``N`` itself from the span rule of the specification.
A backward pass gives exactly ``N`` beats on ``rt_valid``, in the same ticks
in all four partitions, and the last of them by tick ``N + 24``. For a fresh
window the partitions still give ``N`` beats, and the top drops the last 8.

Stream position ``p`` is the tick ``r`` in a forward pass and ``N - 1 - r``
in a backward pass, and the top sends the read for it as follows.

.. list-table::
   :header-rows: 1

   * - Position
     - Normal window
     - Fresh window
     - Flush window
   * - ``p - 8`` below 0
     - ``seq_tail`` 1, ``seq_addr`` tail index ``max(p + 5, 0)``
     - buffer address 0
     - as a normal window
   * - ``p - 8`` from 0
     - buffer address ``min(p - 8, 511)``
     - buffer address ``min(p - 8, 511)``
     - ``seq_tail`` 1, tail index 12

A tail index is carried in ``seq_addr`` bits 3:0 with bits 8:4 at 0. The
flush window reads no sample buffer, and ``seq_sbuf`` keeps its last value.
At tick 0 of a forward pass that is not fresh, a partition copies the next
tail into place and loads its delay line from it, ignoring the read of that
tick. A fresh window fills the line from the read of buffer address 0 at
its tick 0. At tick 0 of a backward pass the line is loaded from the frozen
forward line, and the read is ignored. ``seq_slip`` carries 512 - ``N`` of the
window before, as four bits in two's complement, and is 0 and ignored for a
fresh window.

``reg_addr`` reads rows 0 to 511 from the macros, rows 512 to 514 from the
flop rows, and 0 for rows 515 to 1,023.
