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
     - the beat is the last of its window (its earliest tape position)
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
     - 44 each
     - ``scan_clk``
     - west
     - chains; bits ``8p+7:8p`` belong to ``u_part<p>``, bits 43:32 to the
       top

A beat transfers on a rising edge of ``det_clk`` at which ``det_valid`` and
``det_ready`` are both high. ``det_valid`` stays high and ``det_data``,
``det_dropout`` and ``det_last`` hold until the beat transfers.
``det_ready`` may change in any cycle. The detector bus is timed against
``det_clk`` at its own pin in ``full_speed`` and ``speed_matched``: the
outputs are valid 40% of the period before the next ``det_clk`` edge, and
``det_ready`` must arrive 40% of the period before it.

A window is the beats up to and including one with ``det_last`` high. The
count varies with the speed offset (510 to 515 within 1/256 sample per
sample, about 8 for a flush window), so the detector frames windows by
``det_last`` and never counts beats. The first 8 beats in tape order of a
fresh window (its last 8 beats on the bus) are lead-in.

A capture beat is taken on each rising edge of ``cap_clk`` at which
``cap_valid`` is high and the capture logic is out of reset. Beats are
counted in windows of 512.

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
``ring_out`` unchanged, two cycles after each of its words arrives. A request
for node 0 is carried out and answered with a response frame on ``ring_out``:
the same header with bit 11 set, then the register's value after the access
(the written value for a write, the read value for a read). The ring master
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
       bit 2 ``FLUSH`` (write 1 to request a flush window; reads 1 until the
       flush window has started or the request is cleared)
   * - 0x002
     - ``STATUS``
     - read
     -
     - bit 0 the core runs on ``clk_slow``, bit 1 a bank is held, bit 2 a
       window is being replayed
   * - 0x003
     - ``HELD_WINDOW``
     - read
     - 0
     - replay number of the window in the held bank
   * - 0x004
     - ``WINDOWS``
     - read
     - 0
     - windows whose replay has started since the core reset, modulo 65,536
   * - 0x005
     - ``OVERRUNS``
     - read
     - 0
     - windows discarded by capture since the later of the core and capture
       resets, held at 65,535
   * - 0x006
     - ``SLIP``
     - read
     - 0
     - slip of the last forward pass, signed, in bits 3:0 and sign-extended
   * - 0x007
     - ``BEATS``
     - read
     - 0
     - bits 9:0 beat count ``N`` of the window in the bank not in use (the
       held window while ``HOLD`` is set)
   * - 0x008
     - ``SLICE_TH``
     - read, write
     - 24
     - bits 7:0 slicer threshold
   * - 0x009
     - ``DROP_LO``
     - read, write
     - 10
     - bits 7:0 dropout entry threshold
   * - 0x00A
     - ``DROP_HI``
     - read, write
     - 20
     - bits 7:0 dropout exit threshold
   * - 0x00B
     - ``GAINS``
     - read, write
     - 0x0540
     - bits 3:0 ``KP_SHIFT``, bits 7:4 ``KI_SHIFT``, bits 11:8 ``OFF_SHIFT``
   * - 0x010
     - ``PATH_SEL``
     - read, write
     - 0
     - bits 4:0: 0 to 15 a track's stored phase path, 16 the low 16 bits of
       the velocity path, 17 its high 16 bits (``{3'b0, K, V[23:16]}``)
   * - 0x011
     - ``PATH_ADDR``
     - read, write
     - 0
     - bits 9:0 row of the next path read, 0 to 514
   * - 0x012
     - ``PATH_DATA``
     - read
     -
     - the path word at ``PATH_ADDR`` in the bank not in use; each read
       increments ``PATH_ADDR`` modulo 1,024. Rows from ``N`` up return
       whatever the row holds

Other addresses read 0 and ignore writes. The configuration registers
(0x008 to 0x00B) may be written only while no window is being replayed
(``STATUS`` bit 2 low and no full buffer waiting); the core uses them
directly.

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
   * - ``HOLD`` cleared
     - The next window uses the bank after the one the last window used.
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
       next beat after release is the first beat of a fresh window.
   * - ``cap_rst_n`` during a window
     - The window is abandoned. A buffer in replay stays with the core until
       its replay ends.
   * - ``ring_rst_n`` during a frame
     - The frame is lost and no response is sent. ``RATE`` returns to fast.
   * - ``FLUSH`` written during a window
     - The request waits. Once the core is idle with no full buffer, the
       flush window is replayed from the tail of the last window. A buffer
       that fills first is replayed first, and the flush then follows it.
   * - ``FLUSH`` with no tail held
     - After a core reset or another flush nothing is replayed, and the bit
       clears.
   * - ``core_rst_n`` with both buffers full at release
     - The older buffer is replayed first, fresh, and the other follows it
       with the state carried. A window whose replay the reset cut short is
       not replayed again, and its beats already sent have no ``det_last``.
   * - Beat or frame in the two cycles after a reset's release
     - Ignored.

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
       ``seq_addr``, ``seq_pbank``, ``seq_slip``
     - in
     - 1, 1, 1, 1, 9, 1, 4
     - core
     - north
     - step command, valid where ``seq_adv`` is high: tick 0 of a pass,
       pass direction (1 backward), read tick, sample buffer, read address,
       phase bank, slip of a forward pass (at tick 0)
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
     - static configuration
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
     - 1, 1, 8, 8
     - ``scan_clk``
     - north
     - scan

A tick is a cycle in which the partition's registered copy of ``seq_adv`` is
high; the step command in the port registers is then carried out. Between
passes the top holds ``seq_adv`` low. ``rt_valid``, ``perr_`` and ``nbr_``
registers change only at ticks, so the top takes each value exactly once.
Path reads and configuration do not depend on ``seq_adv``.
