Garua-TRE integration notes
===========================

Garua-TRE is the timing-recovery replay engine of the tape drive controller.
It stores the read-back samples of all 16 tracks in windows of 512, replays
each window forward and backward on the core clock, and sends every track's
sample, re-timed at the smoothed phase, to the detector with a dropout flag
for each track. It is delivered as one hard block, ``garua_tre``, which holds
four placements of the hardened partition ``tre_partition`` and 18 SRAM
macros. The ports and registers are listed in the Garua-TRE interface, and
the behaviour behind them is given in the Garua-TRE specification. These
notes cover what the chip has to supply around the block and the rules it
has to keep.

Figures marked *[final run]* are taken from the sign-off runs of the final
layouts at both levels when they are made.

Outline and keep-outs
---------------------

The block is an L around the servo controller. Its bounding box is
5,321.76 x 2,525.04 um, with the origin at the southwest corner. The servo
controller's corner, from x = 3,192.96 um and y = 1,262.52 um to the
northeast corner (2,128.80 x 1,262.52 um), holds nothing of the block. It is
kept out by a placement blockage and an obstruction on every routing layer,
no standard-cell row enters it, and the block's TopMetal2 straps above it
stop at x = 3,190.96 um. The LEF abstract leaves this corner out of its
obstructions, so the chip can place the servo controller there and route
over it on every layer.

The rest of the bounding box is obstructed on Metal1 to TopMetal2, because
the block routes its signals up to TopMetal1 and its supply on TopMetal2.
Chip signals must go around the block. The block is placed at R0, with the
servo controller in the northeast corner.

Pins
----

Every signal pin is on the edge of the bounding box. The pin table lists
each port with its edge, layer, centre and order along the edge. It is
written from the final layout by ``make pin-table``, and ``make
pin-order-check`` fails when the committed table differs from the layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Ports
   * - west
     - Metal3
     - y = 933.66 to 1,330.14 um
     - capture (``cap_clk``, ``cap_data``, ``cap_valid``), ring, resets,
       scan (258 pins)
   * - south
     - Metal4
     - x = 14.88 to 225.12 um, at the southwest corner
     - detector (``det_clk``, ``det_data``, ``det_dropout``, ``det_valid``,
       ``det_last``, ``det_ready``)
   * - north
     - Metal4
     - x = 2,650.56 to 2,670.56 um, above the hub
     - ``clk_slow``, ``clk_fast``, ``scan_clk``

The three core clocks enter on the north edge of the west arm, next to the
core clock root, so the chip should bring them in from above the block and
not around it. The spans above are those of the current layout, and the
table is the reference.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's horizontal TopMetal2
straps, 10 um wide and 50 um apart, alternating between the nets (each net
every 100 um, 25 straps each). South of y = 1,262.52 um they run from
x = 10.08 to 5,311.68 um, and in the west arm they stop short of the servo
corner at x = 3,190.96 um. The chip joins its supply to these straps in
TopMetal2. The partitions carry their own grids on Metal5 and TopMetal1,
joined to the top grid inside the block.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's rule TM2.bR). This also holds for chip
straps or rings laid beside the block's straps.

The specification's static IR-drop limit is 3% a rail. It is shared between
the levels because their drops add: 1.5% inside each partition and 1.5% in
the top grid, measured from the block's TopMetal2 straps. The whole 3% is
therefore used inside the block, and the drop of the chip's own grid up to
the straps must be budgeted at chip level on top of it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 1.5%)
     - Top (limit 1.5%)
   * - ``VDD``
     - *[final run]*
     - *[final run]*
   * - ``VSS``
     - *[final run]*
     - *[final run]*

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Source
     - Drives
   * - ``clk_fast``
     - 115 MHz
     - pad
     - core logic in ``full_speed``
   * - ``clk_slow``
     - 76.7 MHz
     - pad
     - core logic in ``speed_matched``
   * - ``cap_clk``
     - 50 MHz, or 33.3 MHz speed-matched
     - forwarded by the sender with the samples
     - capture and the sample buffer write ports
   * - ``ring_clk``
     - 25 MHz
     - ring master
     - ring node and registers
   * - ``scan_clk``
     - 25 MHz
     - tester
     - every scan flop in scan shift
   * - ``det_clk`` (output)
     - 115 MHz or 76.7 MHz
     - the block
     - the detector interface

``clk_slow``, ``cap_clk`` and ``ring_clk`` are asynchronous to ``clk_fast``
and to each other. ``CTRL.RATE`` selects the core clock through a
glitch-free switch, and ``det_clk`` carries the selected clock out beside
the detector bus. In scan mode a test mux after the switch passes
``scan_clk`` instead, and ``cap_clk`` and ``ring_clk`` have test muxes of
their own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core logic and ``det_clk``
     - Capture
     - Ring
   * - ``full_speed``
     - ``clk_fast``
     - ``cap_clk`` at 50 MHz
     - ``ring_clk``
   * - ``speed_matched``
     - ``clk_slow``
     - ``cap_clk`` at 33.3 MHz
     - ``ring_clk``
   * - ``scan_shift``
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``

Both ``clk_fast`` and ``clk_slow`` must run in both functional modes,
because each side of the switch is turned off and on by a synchronizer on
its own clock.

Source-synchronous interfaces
-----------------------------

The detector bus is timed against ``det_clk`` at its own pin, not against
the block's internal clock. ``det_data``, ``det_dropout``, ``det_valid`` and
``det_last`` leave early enough to give the detector 40% of the core period
before the next rising edge of ``det_clk`` at the pins (3.478 ns at
115 MHz, 5.215 ns at 76.7 MHz), and they do not change before the edge that
launched them has reached the ``det_clk`` pin. ``det_ready`` must arrive
within 40% of the period after a rising edge of ``det_clk`` at its pin, and
be held until that edge. The chip should route ``det_clk`` and the bus as a
group, matched in length, so that the relation holds at the detector too.

The capture bus is timed against ``cap_clk`` at its pin, because the sender
forwards the clock with the data. ``cap_data`` and ``cap_valid`` may arrive
up to 45% of the ``cap_clk`` period after the rising edge at the pin (9.0 ns
at 50 MHz, 13.5 ns at 33.3 MHz) and must be held until that edge. Note that
the block's hold margin on these inputs is small (*[final run]* at the fast
corner), so the chip must not add delay to ``cap_clk`` relative to the
data.

The ring ports have 20 ns each way against ``ring_clk``.

Resets
------

The three resets are active low. Each is asserted asynchronously and
released through a two-stage synchronizer on its own clock, so its logic
leaves reset two cycles after the port rises, and a beat or frame offered in
those two cycles is ignored. A reset of one domain changes no flop of
another.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Seen by the chip
   * - ``core_rst_n``
     - 60 ns (four ``clk_slow`` cycles)
     - ``det_valid`` falls at once and beats not yet taken are lost. The
       detector must take this same signal as its reset and drop the
       partial window. The next window starts fresh (below).
   * - ``cap_rst_n``
     - 121 ns (four ``cap_clk`` cycles at 33.3 MHz)
     - the window being filled is abandoned, a full window still waiting for
       the core is lost, and the first ``cap_valid`` beat after release
       starts a new window. The sender must restart its
       windows.
   * - ``ring_rst_n``
     - 160 ns (four ``ring_clk`` cycles)
     - a frame in flight is lost without a response. The configuration
       returns to its reset values, ``HOLD`` is cleared and the core moves
       to ``clk_fast``.

At power-up all clocks must run while the three resets are held low
together for at least 160 ns. They can then be released in any order. The
clock switch's enable flops have no reset and settle from the ring reset,
so ``det_clk`` is only defined once ``ring_rst_n`` has been low for its
minimum time with both core clocks running. The minimum lengths are set in
the Garua-TRE specification (section Resets).

Rate switch
-----------

On ``clk_slow`` the core keeps up only while ``cap_clk`` is at most
35.7 MHz, so the host changes the two clocks in this order:

1. To enter speed-matched operation, slow ``cap_clk`` to 33.3 MHz first and
   then set ``CTRL.RATE`` to 1.
2. To return, clear ``CTRL.RATE`` first and then bring ``cap_clk`` back to
   50 MHz.

The switch completes within 8 ``clk_slow`` cycles (104.3 ns) of the
register change and gives no ``det_clk`` pulse shorter than half a
``clk_fast`` period (4.348 ns). ``det_clk`` stays low for up to a few
``clk_slow`` periods during the switch and then runs at the new rate. A beat
already offered stays on the bus and transfers once. ``STATUS`` bit 0 shows
when the core runs on ``clk_slow``. If the order is broken, the window
caught in the mismatch is dropped and counted in ``OVERRUNS``.

Detector framing
----------------

Each window is replayed in reverse time, so the first beat of a window
carries its latest tape position and the last beat its earliest. A window
gives one beat for each output position inside its own span of the tape,
which makes the spans of consecutive windows meet exactly. Under a speed
offset the count therefore varies, from 510 to 515 beats at the tracked
range of 1/256 sample per sample either way. ``det_last`` is high with
``det_valid`` on the last beat of every window, and ``BEATS`` gives the beat
count of the window in the bank not in use. The detector frames windows by
``det_last`` and never counts beats.

For example, at a steady offset of -1/256 a window covers 514.008 tape
positions, so most windows give 514 beats and one in 128 gives 515.

The first window after a core reset, a dropped window or a capture reset
starts fresh. It has nothing to join on its earlier side, so it keeps back
the 8 positions ahead of its first sample and sends ``N - 8`` beats, 504 at
zero offset. At the end of a data set the positions after the last span are
still held in the block. Writing 1 to ``CTRL`` bit 2 (``FLUSH``) sends them
once the block is idle: a short flush window of about 8 beats, ended by
``det_last`` like any other, after which the next window starts fresh. A
flush with nothing held only clears the request. ``FLUSH`` always reads 0,
so a read-modify-write of ``CTRL`` never requests a second flush, and
``STATUS`` bit 3 shows a request that has not started. When it requests a
flush, the host must leave at least 400 core cycles (3.5 us at full speed)
between the last capture beat of a data set and the first of the next, or
the third window of the next data set is dropped.

``det_dropout[k]`` is high when track k is in dropout at that beat. The
track's sample was then re-timed at a phase bridged from its neighbors, or,
with all 16 tracks in dropout, at a phase carried by the common velocity
alone.

Register ring
-------------

The block answers node 0 of a register ring on ``ring_clk``. A frame is a
header and a data word. The ring master keeps one frame at a time on the
ring and sends the next only after the previous one has come back. A request
for node 0 is answered within 64 ``ring_clk`` cycles of its data word, and
frames for other nodes pass through two cycles late. The configuration
registers (``SLICE_TH`` to ``GAINS``) may be written only while no window is
being replayed or waiting, that is, once every window sent has been replayed
or dropped. The frame format and the register map are in the Garua-TRE
interface.

Test
----

With ``scan_mode`` high every flop shifts on ``scan_clk``. There are 44
chains today, 8 in each partition and 12 in the top, each of at most 500
flops. Bits ``8p+7:8p`` of ``scan_in`` and ``scan_out`` belong to
``u_part<p>`` and bits 43:32 to the top. The chain lengths are *[final run]*.
The enable flops of the clock switch run on the pad clocks ahead of the test
mux, so they are the only flops outside the chains, and the tester must
hold ``clk_fast`` and ``clk_slow`` low in scan shift so that they stay
still. In scan mode each reset synchronizer passes its port reset straight
through, so the tester controls the resets directly.

Hand-off views
--------------

``make handoff`` writes the views of each level from its signed-off
database into one folder per level, with a manifest that gives every file's
SHA-256, its level, the repository commit and the sign-off run it comes
from. It fails if the GDS is not the one that the sign-off run judged.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - GDS
     - final layout, for ``garua_tre`` with its partitions and macros
   * - LEF
     - abstract with pins and obstructions, the servo corner left free
   * - Liberty
     - timing model for ``full_speed`` and ``speed_matched`` at each corner
   * - Verilog
     - final netlist with and without supply pins
   * - SPEF
     - parasitics at each corner
   * - SDC
     - one file per mode (``full_speed``, ``speed_matched``,
       ``scan_shift``)
   * - Pin table
     - ``doc/garua_tre_pins.csv``, committed with the repository

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each Liberty model is written in a session with only its own corner loaded,
because with several corners loaded every model gets the slow
clock-to-output. The models are written without a driving cell on the clock
ports, which the model would otherwise count into every arc. The top's
models treat the partitions as the partition's own models, so they leave
out paths inside a partition. Paths across the partition edge are timed
flat in the project's own checks.

Open items
----------

The rate switch has been simulated on the RTL and on zero-delay netlists
only. A run with SDF delays from the sign-off parasitics cannot be built
with the installed simulators, because Icarus Verilog compiles neither the
kit's cell models with their timing paths nor the testbench, and Verilator
reads no SDF. The mode SDCs take their port budgets from a helper script of
the sign-off tool (``/opt/signoff/sdc.tcl``), which the chip's timing run
must provide or replace. *[final run]* The remaining items follow from the
final sign-off runs of both levels.
