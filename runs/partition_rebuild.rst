Partition rebuilt for window joins and 4 taps
============================================

The RTL of the window-join change (tail of the previous window, span on the
common phase, flop rows 512 to 514) and of 4 taps (two interpolators a track)
was taken through the partition's base flow from an empty build folder
(``make partition-place partition-cts partition-grt partition-route
partition-final``, 4 threads a stage, 8 for detailed routing). Figures are
at the slow corner in ``full_speed`` from the flow's own reports.

Size
----

Synthesis counts 49,238 logic cells (4,397 registers), against 40,554 at
4 taps before the join and the planned 52,000. The tail and next tail take
832 flops, the flop rows 384, and the per-track copies of the configuration
and stage-7 registers about 180. ``floorplan.py`` sized the die for 52%
starting utilization from the synthesized area: 1,660.32 x 1,296.54 um
(it was 1,001.70 um tall), 51.9% at the check. The partition now needs 11
scan chains of at most 436 flops (10 on ``core_clk``, one of 43 on
``cap_clk``), so the top carries 56.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, ns
     - TNS, ns
     - Failing endpoints
     - Worst group
   * - detailed placement, ideal clocks
     - -0.579
     - -8.9
     - 107
     - one output-interpolator sample flop behind a 0.145 pF wire; the
       offset updates at -0.13
   * - clock tree
     - -0.196
     - -3.9
     - 57
     - offset update (``track_off_shift`` and ``phase`` to
       ``upper_offset``)
   * - global route
     - -0.194
     - -4.1
     - 67
     - the same, 0 overflow (Metal2 65%, Metal3 58%)
   * - detailed route and final report
     - -0.952
     - -73.4
     - 421
     - ``vel_v`` input buffers (a ``buf_1`` on 0.595 pF, 3.75 ns slew) and
       the ``core_rst_n`` recovery tree (-0.45)
   * - ECO round 1 (``eco``), before its routing
     - -0.235
     - -3.6
     -
     - offset update of track 0

The clock tree reaches 4,354 flops between 1.860 and 2.144 ns (0.285 ns of
skew with the SRAM pins), within the 2.7 ns insertion and 0.6 ns skew of the
specification. Detailed routing ended with 0 violations in 32 minutes.

Cause and fix
-------------

The per-track copies of the stage-7 velocity register took that register
away from its port: ``vel_v`` now feeds five registers spread over the
partition, and the flow's input buffer was left a ``buf_1`` on the whole
net. The first ECO round sizes every driver of a slew or load miss up,
buffers SRAM outputs above 90% of their load limit, and repairs setup and
hold against the extracted parasitics: the input buffers and the reset tree
recover, and the offset updates remain.
