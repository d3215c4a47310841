Runs
====

One line per run that decided something. Times are at the slow corner in
``full_speed`` unless noted; placement figures use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold, ns
     - Overflow
     - DRC
     - Area
   * - 4 taps, first placement
     - partition, 262be54 before the tap change
     - detailed placement
     - -0.455
     - -15.1
     -
     -
     -
     - 537,356 um2 cells
   * - 3 taps
     - partition, 262be54
     - detailed placement
     - -0.095
     - -3.4
     -
     -
     -
     - 500,861 um2 cells
   * - 3 taps, clock tree and route
     - partition, d361f0a
     - GDS and whole sign-off run
     - -0.568
     - not read
     - -0.076
     - 0
     - 0
     - 541,092 um2 cells, die 1,663,143 um2
   * - first placement
     - top, c95c88d
     - detailed placement
     - -5.34
     - -745
     -
     -
     -
     - die 5,281 x 2,684 um
   * - FIFO region, timing-driven placement
     - top, 262be54
     - detailed placement
     - +0.457
     - 0
     - -0.466 fast, before the tree
     -
     -
     - 0.206 mm2 cells
   * - clock tree and route
     - top, d361f0a with the next commit's top flow
     - routed, partial sign-off run
     - -1.97
     - not read
     - -0.31 slow, -0.72 scan shift
     - 0
     - not run
     - die 5,322 x 2,525 um

   * - ECO round 1
     - partition, 904d744
     - GDS, partial sign-off (timing)
     - -0.411
     - -15.0
     - +0.024
     - 0
     - 0 router markers
     - 92 cells added, 264 resized
   * - ECO round 2
     - partition, 5b0bc76
     - GDS, whole sign-off run
     - -0.349
     - -7.6
     - +0.057 fast
     - 0
     - see README
     - 14 cells added, 77 resized
   * - closure on the ECO views
     - top, 5b0bc76
     - GDS, whole sign-off run
     - +0.196
     - 0
     - +0.022 fast
     - 0
     - see README
     - die 5,322 x 2,525 um

   * - ECO round 3 (launch lead, clock wire split)
     - partition, 6c39e5b
     - GDS, partial sign-off (timing, clocks)
     - -0.059
     - -0.35
     - +0.072 fast
     - 0
     - 0 router markers
     - 15 cells added, 16 resized or moved
   * - ECO round 4 (capture lag)
     - partition, 6c39e5b
     - GDS, partial sign-off (timing, clocks)
     - +0.051
     - 0
     - +0.071 fast
     - 0
     - 0 router markers; one SRAM output 64.49 fF (64)
     - 17 cells added, 3 resized or moved
   * - ECO round 5
     - partition, 6c39e5b
     - GDS, partial sign-off (timing, clocks)
     - +0.053
     - 0
     - +0.082 fast
     - 0
     - 0 router markers; one SRAM output 64.45 fF (64)
     - 1 cell added, 6 resized or moved
   * - ECO round 6 (SRAM outputs above 90% of their limit)
     - partition, 6c39e5b
     - GDS, whole sign-off run: SIGNOFF PASS
     - +0.065
     - 0
     - +0.085 fast
     - 0
     - 0 DRC markers
     - 6 cells added, 1 resized or moved

   * - clock ECO on the partition's final views
     - top, eb6ec98
     - GDS, whole sign-off run: SIGNOFF PASS
     - +0.102
     - 0
     - +0.002 fast
     - 0
     - 0 DRC markers
     - block-wide clock skew 0.741 ns slow

   * - window joins and 4 taps, base flow
     - partition, 1c9a836
     - GDS
     - -0.952
     - -73.4
     - not read
     - 0
     - 0
     - 49,238 logic cells, die 1,660.32 x 1,296.54 um
   * - ECO round four, whole sign-off run: SIGNOFF FAIL
     - partition, 98b71ef
     - GDS
     - -0.105
     - -0.33
     - +0.072 fast
     - 0
     - 0 DRC markers
     - 11 pins over the slew limit; one gate-level run failed
   * - ECO round six, whole sign-off run: SIGNOFF PASS
     - partition, 514fc3b
     - GDS
     - +0.077
     - 0
     - +0.081 fast
     - 0
     - 0 DRC markers
     - die_area_um2 2,152,700, power 68.1 mW
   * - top on round-four views, ECO
     - top, 514fc3b
     - GDS, no sign-off run
     - +0.102 (ECO estimate)
     - not read
     - -0.689 (det_data against det_clk)
     - 0
     - 0 routing violations
     - die 5,321.76 x 3,114.72 um, 10,471 logic cells

   * - top on round-six views, ECO, whole sign-off run: SIGNOFF PASS
     - top, 88df7f8
     - GDS
     - +0.191
     - 0
     - +0.018 fast
     - 0
     - 0 DRC markers
     - clock-tree check: skew 0.766 ns a partition, 0.840 block-wide (fail)
   * - ECO round seven (skew bound), whole sign-off run: SIGNOFF PASS
     - partition, fbcfaf8
     - GDS
     - +0.012
     - 0
     - +0.083 fast
     - 0
     - 0 DRC markers
     - flops 0.499 ns apart at the slow corner, power 68.0 mW
   * - top on round-seven views, ECO and final electrical ECO, whole sign-off run: SIGNOFF PASS
     - top, 458e605
     - GDS
     - +0.048
     - 0
     - +0.086 fast
     - 0
     - 0 DRC markers
     - skew 0.507 ns a partition, 0.762 block-wide; power 306.8 mW

   * - clean rebuild (``make -k signoff``), partition whole sign-off run: SIGNOFF FAIL
     - partition, 15ce6fe
     - GDS
     - -0.073
     - -0.370
     - +0.081 fast
     - 0
     - 0 DRC markers
     - base flow identical to the layout of record; ECO rounds diverge from round one; one scan-enable buffer 300.9 fF against 300
   * - round eight (lead 0.4 ns) on the clean rebuild's round seven, whole sign-off run: SIGNOFF PASS
     - partition, 15ce6fe with the round added
     - GDS
     - +0.039
     - 0
     - +0.074 fast
     - 0
     - 0 DRC markers
     - flops 0.581 ns apart at the slow corner (0.499 on the layout of record); not recorded
   * - round eight (lead 0.2 ns) on the same, whole sign-off run: stopped when memory ran out, slack and antenna failed
     - partition, 15ce6fe with the round added
     - GDS
     - -0.0006
     - -0.0006
     - not read
     - 0
     - not finished; antenna: one net at 262 against 200
     - not recorded
   * - top on the earlier rebuild's round-eight views (prediction build), whole sign-off run: SIGNOFF FAIL, slack and crossings
     - top, d205148
     - GDS
     - -0.121
     - -0.415
     - +0.080 fast
     - 0
     - not read: the run was stopped for the ECO change (its LVS found no partition sign-off in that folder)
     - ``det_ready`` into the output FIFO; ring chain now ends on ``u_ring_node.response[11]``; not recorded
   * - the same with the final ECO's setup step and the corrected crossing entry, whole sign-off run: SIGNOFF PASS
     - top, 2737bbe
     - GDS
     - +0.279
     - 0
     - +0.080 fast
     - 0
     - 0 DRC markers
     - 13 stages sized; skew 0.589 ns a partition, 0.754 block-wide; power 306.3 mW
   * - release runs on the same files: partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks)
     - both, 2737bbe
     - GDS
     - +0.039 and +0.279
     - 0
     - +0.074 and +0.080 fast
     - 0
     - 0 DRC markers
     - the partition's recorded run beside the top's failed ``rtl`` when the kernel stopped its Yosys for memory
   * - clean run (``make -k signoff``), partition whole sign-off run: SIGNOFF PASS
     - partition, 2737bbe
     - GDS
     - +0.039
     - 0
     - +0.074 fast
     - 0
     - 0 DRC markers
     - rounds one to eight repeat the earlier rebuild file for file; flops 0.589 ns apart with the late derate; 62,421 placed cells; 67.9 mW
   * - clean run, top whole sign-off run: SIGNOFF PASS
     - top, 2737bbe
     - GDS
     - +0.279
     - 0
     - +0.080 fast
     - 0
     - 0 DRC markers
     - skew 0.589 ns a partition, 0.754 block-wide; 19,654 placed cells; 306.3 mW
   * - stricter antenna deck on the final top's merged GDS
     - top, 2737bbe layout
     - GDS
     -
     -
     -
     -
     - 8 markers on one net (ratio 202.5 against 200)
     - 25 min, 4.0 GB
   * - stricter antenna deck on the top's merged GDS
     - top, 458e605 layout
     - GDS
     -
     -
     -
     -
     - 0 markers (1,576 with the top's diodes deleted)
     - 22 min, 4.1 GB
   * - repaired RTL, base flow and five ECO rounds
     - partition, 5103e6b and the round list of this record
     - round five, GDS and whole sign-off run
     - -0.156 (-0.335 at sign-off)
     - -2.1
     - +0.068 fast
     -
     - 0 DRC markers
     - 20 failing endpoints (base -0.629, rounds -0.638, -0.697, -0.528, -0.380); SIGNOFF FAIL: slack, clocks (port skew 0.585), electrical
   * - repaired RTL, top prediction build on round one's views
     - top, 3c638fd
     - final ECO, routed
     -
     -
     -
     - 0
     - 0 router violations
     - final ECO buffers ``u_part1``'s ``nbr_lo_out[10]``
   * - repaired RTL, second base flow (per-track copies kept)
     - partition, d335609
     - GDS
     - -0.920 at sign-off's extraction (-0.611 on the flow's)
     - -55.2
     - -0.211 slow
     -
     - 0 router violations
     - 49,921 logic cells, 53.1% starting utilization, 46 min
   * - repaired RTL, ECO rounds one to four on sign-off's extraction, kept wires
     - partition, 8fb9f3e
     - round four, GDS and whole sign-off run
     - +0.065
     - 0
     - +0.076 fast
     -
     - 0 DRC markers
     - rounds -0.024, +0.051, +0.050, +0.065; SIGNOFF PASS, 29 checks
   * - repaired RTL, top on round four's views, final ECO with kept wires
     - top, e36ec1c
     - GDS and whole sign-off run
     - +0.432
     - 0
     - +0.040 fast
     -
     - 0 DRC markers
     - SIGNOFF PASS, 30 checks; block-wide clock skew 0.897 ns against 0.8 (clock-tree check fails)
   * - repaired RTL, top final ECO with one register root buffer taken out
     - top, d9615bd
     - GDS and whole sign-off run
     - +0.381
     - 0
     - +0.040 fast
     -
     - 0 DRC markers
     - SIGNOFF PASS, 30 checks; block-wide clock skew 0.736 ns (clock-tree check passes)
   * - rebuilt top (placed on round four's views), final ECO with one register root buffer out
     - top, 1770f13
     - GDS and sign-off up to ``drc`` (stopped there)
     -
     -
     - -0.072 fast
     -
     - not run
     - slack and clocks fail: two capture inputs short of hold, one clock ramp 157 ps against 150
   * - rebuilt top, final ECO with clock ramp buffers and hold cells, one register root buffer out
     - top, trial of 699bbd6's final ECO
     - GDS and sign-off ``slack``, ``clocks``, ``electrical``
     - +0.513
     - 0
     - +0.079 fast
     -
     - not run
     - pass; block-wide clock skew 0.818 ns (clock-tree check fails)
   * - rebuilt top, final ECO of 699bbd6 (two register root buffers out)
     - top, trial of 699bbd6's final ECO
     - GDS and whole sign-off run
     - +0.441
     - 0
     - +0.079 fast
     -
     - not run to its end
     - every check up to ``mutants`` passes, ``drc`` ended by the kernel (memory); block-wide clock skew 0.775 ns (clock-tree check passes)

Records: ``loop_sign.rst`` (model), ``partition_taps.rst``,
``top_placement.rst``, ``capture_reset.rst`` (testbench) and
``partition_signoff.rst``, ``top_route.rst``, ``partition_eco.rst``, ``signoff_whole.rst``,
``top_closure.rst``, ``partition_rebuild.rst``, ``skew_closure.rst``,
``clean_rebuild.rst``, ``antenna_strict.rst``, ``clean_signoff.rst``,
``rtl_repairs.rst``, ``repaired_layout.rst``, ``block_skew.rst``, ``repaired_rebuild.rst`` and ``rebuilt_top.rst``.
