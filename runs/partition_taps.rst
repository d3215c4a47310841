Interpolator taps and partition placement
=========================================

The plan sizes the partition at about 17,000 cells and lets the interpolator
taps (3 to 6) set the size. The flow's synthesis (``make partition-taps``)
counted:

.. list-table::
   :header-rows: 1

   * - INTERP_TAPS
     - 3
     - 4
     - 5
     - 6
   * - Logic cells
     - 34,669
     - 40,554
     - 44,855
     - 49,210

Every setting is about twice the plan, because each track carries two
interpolators (loop and output) with a 12 x 8 bit product per tap and a
64-row coefficient table.

We first set 3 taps, the nearest to 17,000, and then went back to 4 because
of the tracking figures below. The planned sizes follow the measured counts
instead: each track carries two interpolators at every setting, so a
partition is about 52,000 cells at 4 taps after scan and ties.

Tracking at 3 and 4 taps
------------------------

Every case of ``tests/cases/scenarios.json`` was run through the reference
model with the window-join rules, once at 3 and once at 4 taps. The errors
are the distance in samples from each beat's smoothed position to the
nearest symbol instant, the mean over every beat and track and the worst
single beat. A track-window is off when its mean error is above 0.25 sample,
which is a track locked half a symbol off or slipping. The cases are read
from the scenario list and not changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Track-windows
     - Mean error, 3 taps
     - Mean error, 4 taps
     - Worst error, 3 taps
     - Worst error, 4 taps
     - Off, 3 taps
     - Off, 4 taps
   * - ``workload``
     - 192
     - 0.070
     - 0.012
     - 0.458
     - 0.102
     - 10
     - 0
   * - ``speed_matched``
     - 96
     - 0.078
     - 0.012
     - 0.500
     - 0.102
     - 16
     - 0
   * - ``speed_offset``
     - 192
     - 0.115
     - 0.121
     - 0.502
     - 0.502
     - 34
     - 46
   * - ``offset_plus``
     - 192
     - 0.119
     - 0.066
     - 0.502
     - 0.502
     - 43
     - 24
   * - ``offset_minus``
     - 192
     - 0.138
     - 0.091
     - 0.498
     - 0.498
     - 50
     - 34
   * - ``offset_zero``
     - 192
     - 0.026
     - 0.010
     - 0.352
     - 0.125
     - 0
     - 0
   * - ``dropouts``
     - 128
     - 0.070
     - 0.041
     - 0.500
     - 0.500
     - 8
     - 8
   * - ``all_dropout``
     - 64
     - 0.071
     - 0.031
     - 0.308
     - 0.174
     - 0
     - 0
   * - ``config``
     - 64
     - 0.254
     - 0.251
     - 0.501
     - 0.501
     - 36
     - 33
   * - ``overrun``
     - 112
     - 0.083
     - 0.013
     - 0.500
     - 0.152
     - 7
     - 0
   * - ``core_reset``
     - 160
     - 0.135
     - 0.131
     - 0.500
     - 0.500
     - 35
     - 40
   * - ``joins``
     - 176
     - 0.059
     - 0.070
     - 0.501
     - 0.501
     - 14
     - 22
   * - ``long_window``
     - 112
     - 0.097
     - 0.176
     - 0.498
     - 0.498
     - 22
     - 44

At 4 taps the workload's mean error falls from 0.070 to 0.012 sample and its
off track-windows from 10 to 0. ``speed_matched``, ``overrun`` and
``all_dropout`` also come clean. The cases that start cold at a large speed
offset (``speed_offset``, ``offset_plus``, ``offset_minus``, ``core_reset``,
``joins``, ``long_window``) stay off at both settings. There the velocity
takes about two windows to acquire, the tracks slip symbols meanwhile, and
some settle half a symbol off. That second stable point is a property of
the detector on this signal and not of the interpolator. Measured on
integer samples, its mean error peaks at about 12 codes near 0.15 sample and
crosses zero again, restoring, at half a sample, while the proportional path
needs 16 to follow a 1/256 velocity error. The ``config`` case's gains never
lock at either setting.

With the speed offset brought in over four windows instead,
``tests/check_window_join.py`` holds every track locked for 300 windows at
+1/256, -1/256 and zero, and sends every position once. This needed the
integrator to carry its remainder rather than round it. With the rounding,
track 12 of the -1/256 run left the interpolator's range at window 284.

.. list-table::
   :header-rows: 1

   * - Check, 4 taps
     - Result
   * - ``tests/check_window_join.py``
     - pass, 0 positions lost or sent twice, counts 510 to 515
   * - ``tests/check_slip_offsets.py``
     - pass, largest bridged error 0.036 sample (limit 0.1)
   * - ``tests/check_bridge_velocity.py``
     - fail, 0.495 forward and 0.502 backward (limit 0.1) on track 3, which
       is half a symbol off before its dropout after a cold start at 1/256.
       Tracks 0 to 2 reach 0.062.

We decided on 4 taps. The cold acquisition at a large offset is still open
and is not helped by the tap count.

Placement at the slow corner (ideal clocks, scan flops, clock gates, 5%
derates, 250 ps uncertainty), ``make partition-place``:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, ns
     - TNS, ns
     - Failing endpoints
     - Worst group
   * - 4 taps
     - -0.455
     - -15.1
     - 140
     - loop interpolator partial sum
   * - 3 taps
     - -0.095
     - -3.4
     - 91
     - phase accumulator (``all_drop`` to ``phase``)

The 3-tap run is within the 5% target (-0.43 ns). The SRAM read paths keep
0.81 ns and the SRAM inputs 0.69 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, ns
     - TNS, ns
     - Failing endpoints
     - Worst group
   * - 4 taps, restructured loop interpolator
     - (to be filled from the placement run)
     -
     -
     -
