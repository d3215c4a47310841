Layout of the repaired RTL
==========================

The RTL of commit 5103e6b was first laid out on the partition flow of
release 1.0. Five ECO rounds left it at -0.335 ns of setup at sign-off,
with its flops' clock arrivals spread 0.82 ns (``runs/rtl_repairs.rst``).
This record covers the second layout, which closes.

Causes
------

We traced the partition's chronic paths to three causes.

- Synthesis merged the four per-track copies of each configuration
  register. The RTL gives every track its own copy of ``SLICE_TH``,
  ``DROP_LO``, ``DROP_HI``, ``KP_SHIFT`` and ``OFF_SHIFT``, but Yosys's
  ``opt_merge`` folds registers with equal inputs, so the netlist held only
  ``track_off_shift[12]`` to ``[15]``. One bit then fanned out through six
  buffer levels to the offset updates of all four tracks, and every layout
  since release 1.0 had its worst paths there. Useful skew could not make
  up the 0.4 ns that was missing, since the partition allows 0.6 ns of
  spread.
- Each ECO round destroyed every signal wire and routed the block again
  from its guides, which cost 0.1 to 0.3 ns of the setup that its session
  read. Its session also read the flow's extraction, 0.18 ns kinder than
  sign-off's.
- The repair's pin swaps leave the timer with no wire on the swapped arc
  when the parasitics come from an extraction. On the old base a session
  gained 0.35 ns from 172 swaps (-0.381 to -0.031 ns) and its routed
  layout read -0.410 ns.

Changes
-------

- ``flow/tre_partition/keep_copies.tcl``, run by synthesis before
  optimization, sets ``keep`` on the per-track copies. The partition now
  synthesizes to 49,921 logic cells (49,240 before): 96 registers more and
  the decode logic that each track's copy now drives.
- ``floorplan.py`` holds the die to the ``die_area_um2`` goal of the
  limits, which the larger netlist would otherwise exceed by 1.5%. The die
  stays 1,660.32 x 1,296.54 um, and the starting utilization is 53.1%
  against 52.0%.
- Each ECO round reads sign-off's extraction of the layout before it (the
  Makefile runs ``signoff run ... --only parasitics`` into a folder of its
  own, 2.5 minutes), keeps the wire of every net whose pins and cells did
  not change, and repairs setup by sizing alone. A round now takes 8 to 13
  minutes, detailed routing included.
- A new step of ``eco_skew.tcl`` moves a flop that a lead has clocked more
  than 0.54 ns before the latest flop onto a leaf of its own tree. On the
  old base it took back round five's lead of ``track_off_shift[12]``.
- ``ECO_SRAM_SLEW`` treats an SRAM input slower than 0.54 ns as a miss, since
  the view's limit is 0.6 ns at the slow corner and sign-off's extraction
  read one pin 9 ps over it on round two.

Results
-------

Timing of each routed database with sign-off's extraction of it, slow
corner, ``full_speed`` (``report_worst_slack``, ``report_tns`` and the
flops' clock arrivals in an OpenROAD session with the SDC's derates):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS slow / fast, ns
     - Flop arrivals spread, ns
     - Nets routed again
   * - base (46 minutes, synthesis to GDS)
     - -0.920
     - -55.19
     - -0.211 / n.a.
     - 0.447
     -
   * - round one
     - -0.024
     - -0.11
     - +0.205 / +0.040
     - 0.570
     - 1,086
   * - round two
     - +0.051
     - 0
     - +0.210 / +0.063
     - 0.531
     - 128
   * - round three
     - +0.050
     - 0
     - +0.212 / +0.078
     - 0.530
     - 29
   * - round four
     - +0.065
     - 0
     - +0.212 / +0.078
     - 0.530
     - 9

Round one led 11 registers that launched failing paths (the new
per-track copies of ``OFF_SHIFT`` among them), clocked 63 groups of
failing endpoints one buffer later, split 7 long clock wires, moved the
11 flops that the leads had put more than 0.54 ns early back onto leaves of
their own trees, sized 176 drivers and added 215 hold cells. Its session
read +0.080 ns, and its routed layout 0.1 ns less, since 1,086 nets were
routed again and the new hold cells had no wire in the session. From round
two on each session's figure held within 0.04 ns on its routed layout.

Round three mended the slow SRAM input of round two by a buffer, but sized
up the driver of another one, and the hold repair then put a delay cell
(``sg13g2_dlygate4sd3_1``) on that pin's 300 um wire: 0.75 ns of slew at
sign-off's extraction. Round four buffers that cell's output and changes
nothing else.

On the old base the kept wires were tried first (round six there): the
session read -0.381 ns before the repair and the routed layout -0.410 ns,
so the kept wires held, and the gap came from the pin swaps.

Top
---

The top's flow ran on round three's abstract, whose LEF is byte for byte
round four's, and its ECO and final ECO then ran on round four's timing
views (20 minutes). Its placement, tree and first routing (28 minutes) had
read round three's timing views, though, so they do not stand for round
four: the clean rebuild, which has only round four's views, places a
different top (``runs/repaired_rebuild.rst``). Its first whole sign-off run failed one
check:

::

   FAIL  electrical   capacitance/full_speed/slow_1p08V_125C: 1 pins over;
                      worst place10409/X 602.3 fF (at most 600)

The final ECO had routed every net again, and that net came out longer
than its session read. The final ECO now keeps the wire of every net that
it does not touch and holds sizable drivers to 570 fF while it sizes. Its
first run so changed left three nets of the core clock trunk open
(sign-off's parasitics check: "3 of 19426 loaded nets have no or partial
parasitics"), since the router does not take back a kept wire of the
trunk's non-default rule whole; the trunk is now always routed again (13
nets, 3.5 minutes for the whole final ECO).

Sign-off and project checks
---------------------------

``signoff run signoff/NAME.toml -D final=eco4 -j 8 --record`` on round four
and on the top of its views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup ``full_speed`` slow / typ / fast, ns
     - +0.065 / +1.343 / +2.041
     - +0.432 / +2.226 / +3.202
   * - setup ``speed_matched``, ``scan_shift`` slow, ns
     - +1.709, +5.686
     - +2.887, +3.547
   * - hold slow / typ / fast, ns
     - +0.212 / +0.147 / +0.076
     - +0.235 / +0.120 / +0.040
   * - cells placed, DRC markers
     - 63,272, 0
     - 20,183, 0
   * - IR drop, power (typical)
     - 0.094%, 67.0 mW
     - 0.172%, 305.0 mW
   * - mutants (all, control), survivors
     - 90%, 95%; 0, 22, 24, 100
     - 100%, 90%; 97, 101

The project's scripts on these layouts and sign-off folders: scan shift
through every chain passes (11 chains, 56 at the top), flat timing across
both levels passes in every mode and corner, the velocity loop has 8
register stages, TopMetal2 spacing, the floorplan check (33 checks) and the
pin table (495 pins) pass. Two fail:

::

   full_speed     slow   block     20265   0.000   3.463   4.361   4.361   0.897   0.584       -  FAIL
   FIGURE switch_out_low_ns 4.336 steady, 4.336 at switches
   BENCH FAIL 3 errors

The clock-tree check's block-wide skew is 0.897 ns against 0.8 (slow, in
every mode): the velocity SRAMs' clock pins arrive at 3.463 and 3.525 ns
and the top's latest registers at 4.361 ns, while each partition's skew is
0.529 ns. The rate switch with delays cuts no pulse, and its steady phases
stay a few ps under 4.348 ns as in release 1.0 (a listed miss). The
stricter antenna deck flags 6 gates on three nets of the top at ratios of
201.3 to 202.0 against 200 (``runs/antenna_strict.rst``).

What was not run
----------------

No sweep of the rounds' settings was made; the lead, lag and spread
settings are release 1.0's, with the spread goal at 0.54 ns. Round two's
whole sign-off run (``-D final=eco2 -j 6``, not recorded) passed every
check except electrical (the SRAM input above) and record (new figures).
No clean ``make -k signoff`` of this flow has run, and no release run (``--release``) or
hand-off was made from them. The top's skew was not repaired.
