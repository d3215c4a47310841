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

These notes describe the RTL of commit 5103e6b, which repairs three faults
of release 1.0's RTL of commit d05eb1e (the clock switch's busy flags, the
core's configuration copy and a flop for every macro enable). Its layouts
keep release 1.0's outlines, pins and keep-outs. The repaired RTL is not
signed off: no ``make -k signoff`` from a clean checkout has reached its
end on this flow. Every figure below that is measured on a layout comes
from the layouts of record, which were built stage by stage in one build
folder. The partition figures come from its whole sign-off run after its
fourth ECO round (``signoff run signoff/tre_partition.toml -D final=eco4 -j
8 --record``, flow of commit e36ec1c, SIGNOFF PASS with 29 checks); a
rebuild from an empty build folder reproduces that layout bit for bit. The
top of record is placed and routed on the partition's round-three views,
which share round four's abstract, and taken through its ECO and its final
ECO on round four's, and its figures come from its whole sign-off run
(``signoff run signoff/garua_tre.toml -D final=eco4 -j 8 --out
build/signoff/garua_tre_r17 --record``, flow of commit d9615bd, SIGNOFF
PASS with 30 checks). The current flow does not rebuild that top: it
places the top on round four's views with a final ECO that does more
(two register-root buffers out, buffers on slow clock pins, delay cells on
inputs short of hold). On that top the timing checks of sign-off and the
project's checks pass but for the listed rate-switch miss
(``runs/rebuilt_top.rst``), but it has no whole
sign-off verdict from a clean run yet, so the top's figures below may
change. The clock
tree, flat timing, scan and rate-switch figures come from the project's
checks on the layouts of record (``make top-clock-tree``, ``make
top-flat-timing``, ``make scan-shift`` and ``make rate-switch-sdf``). No
release run (``--release``) has been made on them.

The project's own checks pass on the layouts of record: clock tree, flat timing
across both levels, velocity loop latency (8 stages), TopMetal2 spacing,
scan shift through every chain, floorplan and the pin table. The rate
switch with delays is the exception (section Rate switch).

Outline and keep-outs
---------------------

The block is an L around the servo controller. Its bounding box is
5,321.76 x 3,114.72 um, with the origin at the southwest corner. The servo
controller's corner runs from x = 3,192.96 um and y = 1,557.36 um to the
northeast corner (2,128.80 x 1,557.36 um) and holds nothing of the block.

Both sizes follow from the partition's outline of 1,660.32 x 1,296.54 um.
Across the base row there are a 10.08 um margin, a 240 um west strip, three
partitions with two 20.16 um channels, a 40.32 um east strip and the far
margin, which gives 5,321.76 um. Up the height, the 11.34 um margin, a
partition and a band of about 250 um of top logic come to 1,557.36 um on the
3.78 um row grid, and the west arm above is as tall again. The servo's share
of the width, 40%, puts its edge at 0.6 x 5,321.76 = 3,193.06 um, rounded
down to the 0.48 um site grid (3,192.96 um).

Inside the block the servo corner is kept out by a placement blockage and an
obstruction on every routing layer from Metal1 to TopMetal2, and no
standard-cell row enters it. The block's TopMetal2 straps in the west arm
stop at x = 3,190.96 um. The LEF abstract leaves this corner out of its
obstructions, so the chip can place the servo controller there and route
over it on every layer.

The rest of the bounding box is obstructed on Metal1 to TopMetal2, because
the block routes its signals up to TopMetal1 and its supply on TopMetal2.
Chip signals must go around the block. The block is placed at R0, with the
servo controller in the northeast corner.

Pins
----

Every signal pin is a 0.2 x 1 um rectangle on the edge of the bounding box.
The pin table (``doc/garua_tre_pins.csv``) lists each pin with its edge,
layer, centre and order along the edge. It is written from the final top
layout by ``make pin-table``, and ``make pin-order-check`` fails when the
committed table differs from the layout. It has 495 rows, 433 signal pins
and 62 supply straps, and is the reference for every figure below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pin centres
     - Pitch
     - Ports, in order
   * - west
     - Metal3
     - y = 1,208.34 to 1,624.98 um
     - 0.84 um (scan), 1.68 um (the rest)
     - from the south: ``scan_in``, ``scan_out``, ``scan_en``,
       ``scan_mode``, ``cap_data[63:0]``, ``cap_valid``, ``cap_clk``,
       ``cap_data[127:64]``, the three resets, then the ring (282 pins)
   * - south
     - Metal4
     - x = 14.88 to 226.56 um
     - 1.44 um
     - from the west: ``det_data[63:0]``, ``det_valid``, ``det_last``,
       ``det_clk``, ``det_ready``, ``det_dropout``, ``det_data[127:64]``
       (148 pins)
   * - north
     - Metal4
     - x = 2,650.56 to 2,670.56 um
     - 10 um
     - ``clk_slow``, ``clk_fast``, ``scan_clk``

The capture pins sit level with the band of top logic, with ``cap_clk`` in
the middle of its bus, and the detector pins sit at the southwest corner,
with ``det_clk`` in the middle of its bus. The three core clocks enter on
the north edge of the west arm, straight above the core clock root, so the
chip should bring them in from above the block and not around it.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's horizontal TopMetal2
straps, 10 um wide on a 50 um pitch (a 40 um gap), alternating between the
nets, so each net has a strap every 100 um. There are 31 straps of each net.
The 31 below the servo corner run from x = 10.08 to 5,311.68 um
(y = 26.34 to 1,536.34 um), and the 31 in the west arm from x = 10.08 to
3,190.96 um (y = 1,576.34 to 3,086.34 um). The chip joins its supply to
these straps on TopMetal2. The partitions carry their own grids on Metal5
and TopMetal1, joined to the top grid inside the block.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's rule TM2.bR). This also holds for chip
straps or rings laid beside the block's straps.

The specification's static IR-drop limit is 3% a rail. It is shared between
the levels because their drops add: 1.5% inside each partition, measured
from the partition's TopMetal1 supply pins, and 1.5% in the top grid,
measured from the block's TopMetal2 straps. The whole 3% is therefore
allocated inside the block, and the drop of the chip's own grid up to the
straps must be budgeted at chip level on top of it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 1.5%)
     - Top (limit 1.5%)
   * - ``VDD``
     - 0.094% (1.13 mV)
     - 0.149% (1.79 mV)
   * - ``VSS``
     - 0.088% (1.06 mV)
     - 0.172% (2.06 mV)

Both drops are static, at 1.20 V with the activity of the sustained
workload, on which the block draws 305.0 mW at the typical corner (67.0 mW
in each partition). Together the two levels use about 0.27% of the 3%.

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
glitch-free switch. A test mux after the switch passes ``scan_clk`` instead
in scan mode, and ``det_clk`` is the output of that mux, so it always
carries the clock of the core logic. ``cap_clk`` and ``ring_clk`` have test
muxes of their own.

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
its own clock. The Liberty models time every port from the block's clock
pins, so the core clock's insertion is inside their arcs. The project's
clock-tree check measures the tree on the final layout at the slow corner
with the late derate in every mode, and the table gives the worst mode:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Limit
     - Final layout
   * - Insertion from a partition's clock port
     - 2.7 ns
     - 2.456 ns
   * - Insertion from the block's clock pins
     - 5.1 ns
     - 4.253 ns
   * - Skew inside a partition
     - 0.6 ns
     - 0.529 ns
   * - Skew across the block
     - 0.8 ns
     - 0.736 ns

Source-synchronous interfaces
-----------------------------

The detector bus is timed against ``det_clk`` at its own pin, not against
the block's internal clock. ``det_data``, ``det_dropout``, ``det_valid`` and
``det_last`` leave early enough to give the detector 40% of the core period
before the next rising edge of ``det_clk`` at the pins (3.478 ns at
115 MHz, 5.215 ns at 76.7 MHz), and they do not change before the edge that
launched them has reached the ``det_clk`` pin. ``det_ready`` must arrive
within 40% of the period after a rising edge of ``det_clk`` at its pin, and
hold its value until that edge. The chip should route ``det_clk`` and the
bus as a group, matched in length, so that the same relation holds at the
detector. Note that ``det_clk`` leaves the block well after the pad clock.
At the slow corner it rises 2.378 ns after ``clk_fast`` and 2.380 ns after
``clk_slow``, and at the fast corner 1.018 ns and 1.017 ns after them (SDF
delays of the final netlists, ``make rate-switch-sdf``).

The capture bus is timed against ``cap_clk`` at its pin, because the sender
forwards the clock with the data. ``cap_data`` and ``cap_valid`` may arrive
up to 45% of the ``cap_clk`` period after the rising edge at the pin (9.0 ns
at 50 MHz, 13.5 ns at 33.3 MHz) and must be held until that edge. The
block's hold margin on these inputs is only 40 ps at the fast corner, so the
chip must not add delay to ``cap_clk`` relative to the data.

The block's margins against these budgets, from the endpoints of the top's
whole sign-off run, are:

.. list-table::
   :header-rows: 1

   * - Path, ``full_speed``
     - Setup, slow corner
     - Hold, fast corner
   * - ``det_data``, ``det_dropout``, ``det_valid``, ``det_last``
     - +1.430 ns
     - +0.898 ns
   * - ``det_ready``
     - +0.381 ns
     - +0.310 ns
   * - ``cap_data``, ``cap_valid``
     - +6.852 ns
     - +0.040 ns

The sign-off run reports each endpoint's worst path, and ``det_ready``'s
worst hold path ends at a ``det_data`` register whose own worst path starts
elsewhere, so its hold margin comes from OpenSTA on the same netlists and
fast-corner extraction (``report_checks -from det_ready -path_delay min``
with the ``full_speed`` SDC). In ``speed_matched`` every setup margin is
larger and the hold margins are the same. The worst setup path of the top's sign-off run is the
``det_ready`` path above, into the output FIFO's storage (+0.381 ns).

The ring ports have 20 ns each way, counted from the block's mean
``ring_clk`` arrival at its ring registers. The reset ports need no timing
relation to any clock beyond the minimum lengths below.

Resets
------

The three resets are active low. Each is asserted asynchronously and
released through a two-stage synchronizer on its own clock, so its logic
leaves reset two cycles after the port rises, and a beat or frame offered in
those two cycles is ignored. A reset of one domain changes no flop of
another. The minimum lengths are those of the Garua-TRE specification
(section Resets).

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
       starts a new window. The sender must restart its windows.
   * - ``ring_rst_n``
     - 160 ns (four ``ring_clk`` cycles)
     - a frame in flight is lost without a response. The configuration
       returns to its reset values, ``HOLD`` is cleared, a flush request
       that has not started is dropped and the core moves to ``clk_fast``.
       A window in replay finishes at the configuration it started with.

At power-up all clocks must run while the three resets are held low
together for at least 160 ns. They can then be released in any order. The
clock switch's enable and busy flops have no reset and settle within four
cycles of each core clock once ``CTRL.RATE`` is known, so ``det_clk`` is
only defined once ``ring_rst_n`` has been low for its minimum time with both
core clocks running.

Rate switch
-----------

On ``clk_slow`` the core keeps up only while ``cap_clk`` is at most
35.7 MHz, so the host changes the two clocks in this order:

1. To enter speed-matched operation, slow ``cap_clk`` to 33.3 MHz first and
   then set ``CTRL.RATE`` to 1.
2. To return, clear ``CTRL.RATE`` first and then bring ``cap_clk`` back to
   50 MHz.

The switch must complete within 8 ``clk_slow`` cycles (104.3 ns) of the
register change and give no pulse at the switch output shorter than half
a ``clk_fast`` period (4.348 ns). ``det_clk`` stays low for a few clock
periods during the switch and then runs at the new rate. A beat already
offered stays on the bus and transfers once. ``STATUS`` bit 0 shows when
the core runs on ``clk_slow``. If the order is broken, the window caught in
the mismatch is dropped and counted in ``OVERRUNS``.

The rate-switch test makes 20 switches under traffic. It runs on the RTL,
and ``make rate-switch-sdf`` runs it on the final netlists, with SDF delays
from the sign-off parasitics at the slow and fast corners on the core
clock's cone (rate switch, test mux and tree down to ``det_clk``), and
without delays on the whole design for every detector beat. With delays no
pulse is cut by a switch, and the longest switch takes 47.2 ns at the switch
output and 49.2 ns at ``det_clk`` at the slow corner (47.0 ns and 47.8 ns
fast), well inside 104.3 ns. Without delays every beat is taken once.

The steady clock itself does not meet the literal 4.348 ns. On an ideal 50%
pad clock the rise and fall delays of the clock cells differ by a few ps a
stage, so some phases come out shorter than half a ``clk_fast`` period:

.. list-table::
   :header-rows: 1

   * - Point, phase
     - Slow corner
     - Fast corner
   * - switch output, low
     - 4.336 ns
     - 4.342 ns
   * - switch output, high
     - 4.360 ns
     - 4.354 ns
   * - ``det_clk`` pin, high
     - 4.294 ns
     - 4.335 ns
   * - ``det_clk`` pin, low
     - 4.402 ns
     - 4.361 ns
   * - shortest phase at any clock pin
     - 4.193 ns (a velocity SRAM's clock pin)
     - 4.292 ns

This is an open item of the design (below). Any duty-cycle error of the pad
clocks adds to these phases directly, so the chip should deliver them as
close to 50% as it can.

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
still held in the block. Writing 1 to ``CTRL`` bit 2 (``FLUSH``) once the
last window of the data set has been captured sends them when the block is
idle, as a short flush window of 7 to 9 beats ended by ``det_last`` like any
other, after which the next window starts fresh. A flush with nothing held
only clears the request. ``FLUSH`` always reads 0, so a read-modify-write
of ``CTRL`` never requests a second flush, and ``STATUS`` bit 3 shows a
request that has not started. When it requests a flush, the host must leave
at least 400 core cycles (3.5 us at full speed) between the last capture
beat of a data set and the first of the next, or the third window of the
next data set is dropped.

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
frames for other nodes pass through two cycles late. The core takes the
configuration registers (``SLICE_TH`` to ``GAINS``) into its own copy only
between windows, so a window always runs at the values it started with. The
host writes them while no window is being replayed or waiting, that is,
once every window sent has been replayed or dropped, so that it knows which
window takes them. The frame format and the register map are in the
Garua-TRE interface.

Before the first window of a data set the host sets ``SLICE_TH`` to 0.55 of
the sample level at a symbol instant and ``GAINS`` to 0x0520, and it writes
both again after a ring reset, which returns them to their reset values,
before the next window. At the reset values a cold start near a speed
offset of 1/256 leaves some tracks locked half a symbol off. The procedure
and its limits are given in the Garua-TRE specification (section
Acquisition). For example, at a level of 90 the threshold is 50.

Test
----

With ``scan_mode`` high every flop shifts on ``scan_clk``, and the block
has 56 chains on as many ``scan_in`` and ``scan_out`` pins. Each partition
has 11 chains and the top 12. Every chain stays inside one level and one
functional clock domain. The lengths below are from the scan-stitch reports
of the partition's base flow and of the top's placement, and the project's
scan-shift check finds the same lengths when it shifts through all 56
chains of the final netlists. The longest chain sets a full load at 446
``scan_clk`` cycles (17.8 us at 25 MHz).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Functional clock
     - Flops a chain
   * - ``11p`` to ``11p+9``
     - ``u_part<p>``, 10 chains
     - core
     - 446
   * - ``11p+10``
     - ``u_part<p>``, 1 chain
     - ``cap_clk``
     - 43
   * - 44 to 53
     - top, 10 chains
     - core
     - 240 (three chains) or 241 (seven)
   * - 54
     - top, 1 chain
     - ``cap_clk``
     - 299
   * - 55
     - top, 1 chain
     - ``ring_clk``
     - 141

That makes 4,503 scan flops in each partition and 2,847 in the top. The
enable and busy flops of the clock switch run on the pad clocks ahead of the
test mux, so they are the only flops outside the chains, and the tester must
hold ``clk_fast`` and ``clk_slow`` low in scan shift so that they stay
still. In scan mode each reset synchronizer passes its port reset straight
through, so the tester controls the resets directly. In ``scan_shift`` the
test ports are timed on ``scan_clk`` with 16 ns (40% of the period) each
way. Outside test, the chip must hold ``scan_mode``, ``scan_en`` and
``scan_in`` low, which the functional constraints assume.

Hand-off views
--------------

``make handoff`` writes the views of each level from the database that its
sign-off run judged into one folder per level, with a manifest that gives
every file's SHA-256, its level, the repository commit and the sign-off run
with its verdict. It fails if the GDS is not the one that the sign-off run
judged. It passed at commit 5b94218 on the two whole sign-off runs named
above, and wrote the views of both levels (32 files and the manifest) in
1.8 minutes, with both GDS files the ones that the runs judged. The work
tree held uncommitted changes, none of them to the flow or the
constraints, so the manifest names the commit as dirty and the views are
written again from the release commit.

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

The kit's extraction rules are nominal only, so the slow and fast SPEF take
the nominal capacitance times 1.12 and 0.88. Each Liberty model is written
in a session with only its own corner loaded, because with several corners
loaded every model gets the slow clock-to-output. The models are written
without a driving cell on the clock ports, which the model would otherwise
count into every arc. The top's models treat the partitions as the
partition's own models, so they leave out paths inside a partition. Paths
across the partition edge are timed flat in the project's own checks.

The mode SDCs take the ring and scan port budgets from the block's mean
clock arrival through ``at_mean_arrival``, a procedure of the sign-off
tool's helper script (``/opt/signoff/sdc.tcl``). The chip's timing run must
provide that script or replace those lines with fixed delays.

Open items
----------

- The rate switch with delays meets the switch time and cuts no pulse, but
  the steady phases of the clock fall up to 0.16 ns under the literal
  4.348 ns (section Rate switch). It stays listed as a miss of the
  specification's rate-switch target.
- The acquisition procedure rests on the host. Under it the tracking check
  counts 0 of 2,240 track-windows off lock (221 at the reset values), and
  the largest bridged error is 0.066 sample forward and 0.077 backward
  against 0.1. The threshold holds only while the level stays within about
  10% of the one it was set for, and the block does not measure the level.
  Over 96 cold starts at random phases, offsets within 1/256 and levels
  from 60 to 120 (``tests/check_cold_start.py``), 7 of 6,144 track-windows
  are off lock, all in the first window while the loops acquire, and the
  later windows of those starts are all locked. That does not hold for
  every start. A track that starts close to half a symbol off, even at zero
  speed offset, can stay off lock through the second window, and rarely
  into the third. No RTL run applies the procedure, because the testbench
  runs every case at its own configuration.
- Some mutants survive the sign-off runs. At the top, 97 (a
  neighbor-present input that the top ties to 1, stuck at 1) and 101 (the
  overrun synchronizer's first stage inverted) are release 1.0's 98 and
  103, which are argued to change no port in the run record Top sign-off
  and clock skew (section Surviving mutants), which is not a proof. The
  sign-off tool's equivalence proof of these survivors was killed (Yosys
  exit status -9), so they were not tried. The partition leaves 0 (the
  phase saturation bound, which no test reaches), 22, 24 and 100, which
  need better tests.
- The top's sign-off times the partitions by their Liberty models. Paths
  inside a partition are left to the partition's own run, and paths across
  the partition edge to the project's flat timing check, which passes.
- The partition's setup margin is +0.065 ns at the slow corner and its
  flops lie 0.529 ns apart against 0.6 ns. The top's hold margin on the
  capture inputs is +0.040 ns at the fast corner.
