The top that the flow builds
============================

The top of record was placed, given its clock tree and routed on the
partition's round-three timing views. Since commit 24ab27b the top's
placement, tree and routing stamps include the partition's views, so the
flow places the top on round four's views, and a rebuild from an empty
folder (``runs/repaired_rebuild.rst``) gives a different top. This record
covers the sign-off of that top and the final ECO changes that it needed.

Every run below reads the rebuild's own databases: the partition after
its fourth ECO round (bit for bit the partition of record) and the top's
ECO database (``eco/6_final.odb``, placed, routed and taken through the
ECO on round four's views). Only the top's final ECO was run again, in
trial variants of the same folder, with the committed stage's command
(``make top-stage-eco-final``) and a variant name of its own. The
partition's sign-off folder of record served the project checks, since
its layout is the same.

First sign-off run
------------------

Flow of commit 1770f13 (final ECO with one register root stage out),
``signoff run signoff/garua_tre.toml -D final=eco4 -j 8``. It was stopped
during ``drc`` to free memory for the next trial; every check before it
had run:

::

   FAIL  slack        58 of 60 items passed
         fail hold/full_speed/fast_1p32V_m40C: -0.071567 ns (at least 0), cap_data[7] to u_capture.beat_data[7]$_DFF_P_/D; 2 of 6338 endpoints miss, by 0.1264 ns in all
   FAIL  clocks       24 of 27 items passed
         fail slew/full_speed/typ_1p20V_25C: 157.09 ps (at most 150), u_capture.beat_data[27]$_DFF_P_/CLK; 1 of 2853 pins over

The second hold miss is ``cap_data[27]`` (-0.055 ns); three more capture
inputs kept +0.024 to +0.044 ns. Both failing flops sit alone behind a
leaf buffer that the ECO's skew step had raised one level and moved
halfway to its new driver: ``clock_leaf_55`` lies 696 um from
``u_capture.beat_data[27]`` and ``clock_leaf_58`` 653 um from
``beat_data[7]``. The long leaf wire gives a slow clock ramp (0.212 ns at
the slow corner, 0.157 at the typical one), a late clock and a larger hold
time at the flop. Scan shift (56 chains) and the floorplan check
(``--final``, 33 pass) passed on this top.

Final ECO changes (commit 699bbd6)
----------------------------------

``flow/garua_tre/eco_final.tcl``, with the settings in
``flow/garua_tre/top.mk``:

- ``ECO_FINAL_CLOCK_SLEW=0.15``: a top register clock pin whose ramp at the
  slow corner is over 0.15 ns (about 0.11 ns at the typical corner) gets a
  buffer of its own beside the flop. Two pins: ``beat_data[27]`` (0.212 to
  0.031 ns in the session) and ``beat_data[7]`` (0.160 to 0.029 ns).
- ``ECO_FINAL_HOLD_CELLS``: each register or macro input under
  ``ECO_FINAL_HOLD_MARGIN`` (0.1 ns) of hold at the fast corner gets the
  smallest delay cell of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``
  that brings it over, unless the pin's setup at the slow corner would
  fall under the setup margin. 18 cells: 12 capture inputs, 3 address
  pins of a velocity SRAM, 3 scan inputs; none left under the margin.
- ``ECO_FINAL_REGISTER_STAGES=2``: with one stage out, as on the top of
  record, the project's clock-tree check failed on this top (below).

Trial with one register root stage out
--------------------------------------

Sign-off's ``slack``, ``clocks`` and ``electrical`` pass (setup +0.513 ns
slow, hold +0.079 ns fast), but block-wide clock skew is 0.818 ns against
0.8 in every mode (``make top-clock-tree``):

::

   full_speed     slow   top        2409   0.000   3.552   4.327   4.327   0.775   0.539       -  pass
   full_speed     slow   block     20265   0.000   3.509   4.327   4.327   0.818   0.626       -  FAIL

The top's latest registers (``u_result.store``, 24 pins after 4.25 ns)
hang from ``clkbuf_5_1_0_core_clk_registers_regs``, a buf_16 with 8 loads
and 0.36 pF under a branch of 20 buffers; the partitions' earliest flop
(``u_part2``) arrives at 3.509 ns. The top's own spread, from the velocity
SRAMs' clock pins (held 0.3 ns ahead of the registers' mean) to those
registers, is 0.775 ns, so a shift of the top alone cannot bring the
block under that figure.

Trial with two register root stages out (the committed settings)
----------------------------------------------------------------

The session takes ``clock_register_delay_411341`` and
``clock_register_delay_311340`` out (registers' mean 5.306 to 5.066 ns in
the session, both corners loaded), brings the SRAM clock pins back to
0.3 ns ahead, buffers the two clock pins, sizes 9 stages for setup as
before (+0.210 ns in the session) and places the 18 delay cells; detailed
routing ends with 0 violations. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off ``slack``, ``clocks``, ``electrical`` (``--only``, 4 threads)
     - pass; setup +0.441 ns slow, hold +0.079 ns fast (``beat_data[27]``)
   * - whole sign-off run (``-j 8``), beside the clean run below
     - no verdict on the layout: every check up to ``mutants`` passes;
       ``drc`` stopped when the kernel ended KLayout (exit -9) with memory
       shared with the clean run; ``lvs`` and ``levels`` fail because the
       trial folder holds no sign-off run of the partition, and ``record``
       because the top's power then leaves the partitions out
   * - ``make top-clock-tree``
     - pass; block-wide 0.775 ns (top 3.422 to 4.198 ns, partitions 3.510
       to 4.104 ns), partitions 0.529 ns
   * - ``make top-flat-timing``
     - pass; worst setup +0.827 ns (slow, into ``scan_out[42]``), worst
       hold +0.200 ns (fast, ``u_capture.smp_data[5]`` into ``u_part0``)
   * - ``make velocity-loop``, ``make top-topmetal2``
     - pass (8 register stages); pass (62 wide shapes, no close run)
   * - ``tests/scan_shift/run.sh``, ``tests/check_floorplan.py --final``,
       ``make pin-order-check``
     - pass (11 chains a partition, 56 at the top); 33 pass, 1 skipped
       (utilization, reported); 495 pins as in the table
   * - ``make rate-switch-sdf``
     - fails as the listed miss: 0 clipped pulses, longest switch 51.2 ns
       slow and 47.0 ns fast at the switch output (53.0 and 47.7 ns at
       ``det_clk``), shortest phase at a clock pin 4.195 ns slow (a
       velocity SRAM's clock pin) and 4.293 ns fast, mux output low phase
       4.337 and 4.341 ns

These trials are not the clean run that sign-off needs: they reuse the
rebuild's folder and run the changed stage alone. The clean run of commit
699bbd6 (``runs/repaired_rebuild.rst``) built the same top: its final
ECO's log, DEF and netlist equal this trial's.
