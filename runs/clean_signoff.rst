Clean sign-off run
==================

One ``make -k signoff`` from a clean clone of ``main`` with an empty build
folder, at the Makefile's fixed thread counts (4 for the flow's stages, 6
or 8 for detailed routing, 8 for ``signoff run``). It rebuilt both levels
from committed files, ECO rounds included, and signed them off. It started
on commit ``d205148``. While the partition's ECO rounds ran, the clone was
moved to commit ``2737bbe``, which changes the top's final ECO and one
crossing entry of the top's sign-off configuration (see below). No top
stage had started then, and no file that the partition's stages read
differs between the two commits, so the run is the one that ``make -k
signoff`` gives on ``2737bbe``.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Partition base flow, synthesis to GDS
     - 60 min; the same databases as the earlier clean rebuild (the flow's
       checksums of every stage's database match)
   * - Partition ECO rounds one to eight
     - 3 h 25 min, slowed by the prediction runs beside them; rounds one to
       seven give the same databases as the earlier rebuild, so round eight
       meets the layout on which it was tried
   * - Partition views, one corner a session
     - 2 min
   * - Partition whole sign-off run (``-D final=eco8 -j 8 --record``), 24 min
     - SIGNOFF PASS, 28 checks passed (``record`` is not applicable in a recording run)
   * - Top flow on round eight's views, its ECO and final ECO
     - 44 min, started beside the partition's sign-off run; the final ECO
       sized the same 13 stages as on the prediction build below, and the
       top's final database is the same file
   * - Top whole sign-off run (``-D final=eco8 -j 8 --record``)
     - SIGNOFF PASS, 30 checks passed, 55 min; mutant 11 was proved
       equivalent, but the kernel stopped the prover of the survivors
       (22 GB) when memory ran out, with no other run on the machine at the
       time (a CI run started in the run's last minutes, during DRC)
   * - Project checks on the final layouts
     - scan shift, rate switch with delays, pin table, TopMetal2, clock
       tree, flat timing, velocity loop and floorplan, about 45 min; all
       pass except the rate switch, a listed miss (below).
       ``make -k signoff`` ended with exit status 0 after 6 h 46 min
       (12:52 to 19:38).
   * - ``make handoff`` from the two whole runs, after their figures were
       committed (5e5c199)
     - 3 min, 32 files and the manifest, exit status 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tre_partition``
     - ``garua_tre``
   * - Die (``die_area_um2``, ``core_area_um2``)
     - 1,660.32 x 1,296.54 um (2,152,671 and 2,089,334 um2)
     - 5,321.76 x 3,114.72 um (16,575,792 and 16,392,759 um2)
   * - Starting utilization
     - 51.9%
     -
   * - Cells: synthesized, logic, placed
     - 101,905, 49,238, 62,421
     - 11,367, 10,471, 19,654
   * - Setup, ``full_speed``, slow / typical / fast
     - +0.039 / +1.437 / +2.100 ns
     - +0.279 / +2.283 / +3.187 ns
   * - Setup, ``speed_matched``, slow / typical / fast
     - +1.866 / +3.024 / +3.687 ns
     - +2.884 / +3.749 / +3.871 ns
   * - Setup, ``scan_shift``, slow / typical / fast
     - +6.900 / +10.169 / +12.065 ns
     - +3.527 / +3.749 / +3.871 ns
   * - Hold, ``full_speed`` and ``speed_matched``, slow / typical / fast
     - +0.249 / +0.154 / +0.074 ns
     - +0.306 / +0.165 / +0.080 ns
   * - Hold, ``scan_shift``, slow / typical / fast
     - +0.249 / +0.154 / +0.074 ns
     - +0.306 / +0.165 / +0.082 ns
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Static IR drop, power (workload, typical)
     - 0.065%, 67.9 mW
     - 0.137%, 306.3 mW
   * - Coverage of lines and branches, mutants (all, control)
     - 99.6%, 98.4%, 93.3%, 90%
     - 99.1%, 97.3%, 96.7%, 90%

The project's checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Clock tree, slow corner with the late derate
     - insertion 2.7 ns from a partition port and 5.1 ns from the block
       port, skew 0.6 ns in a partition and 0.8 ns block-wide
     - insertion 2.370 and 4.093 ns, skew 0.589 and 0.754 ns: pass
   * - Flat timing across both levels, every mode and corner
     - slack 0
     - pass (worst setup across the edge +0.687 ns on a scan output,
       worst hold +0.129 ns on an error count into the velocity loop, fast)
   * - Velocity loop
     - 8 register stages
     - 8: pass
   * - TopMetal2 spacing, floorplan (``--final``), pin table
     - pass
     - pass (33 floorplan items, 495 pins)
   * - Scan shift
     - every chain shifts
     - 11 chains a partition and 56 at the top: pass
   * - Rate switch with SDF delays, slow and fast
     - no pulse under 4.348 ns, each switch within 104.3 ns
     - no pulse cut, longest switch 49.1 ns, but steady phases down to
       4.218 ns (slow) and 4.302 ns (fast): fails, listed in
       ``signoff/pending``

The top's final ECO
-------------------

Before the clean run reached the top, the top flow was run on the earlier
rebuild's round-eight views, which the clean run was expected to repeat
exactly, and its whole sign-off run read (without ``--record``)::

   FAIL  slack  59 of 60 items passed
     fail setup/full_speed/slow_1p08V_125C: -0.12079 ns (at least 0),
       det_ready to u_result.store[0][73]$_DFFE_PP_/D; 6 of 6108 endpoints miss
   FAIL  crossings  11 of 13 items passed
     fail unlisted/full_speed: 1 crossings with no [[crossing]] entry:
       u_ring_node.response[11] (ring_clk) to scan_out[55] (clk_fast)

The ECO's last session had left setup at +0.106 ns. Its second routing
lengthened the nets of the ``det_ready`` fanout into the output FIFO, and
two hold buffers of the base flow (``sg13g2_dlygate4sd3_1``, 0.68 ns each
at the slow corner) sit on the same path. The final ECO only sized drivers
for slew and load. It now also times the routed top on its own extraction
and sizes up the slowest stage of every path under 0.25 ns at the slow
corner, a round at a time, and puts a cell back where its paths would fall
under 0.1 ns of hold at the fast corner (``ECO_FINAL_SETUP_MARGIN``,
``ECO_FINAL_HOLD_MARGIN``). The session loads both corners, which mixes the
latency of ``det_clk``; the paths from ``det_ready`` are therefore read
against the slow corner alone, where their launch (2.648 + 3.478 ns) is the
one that sign-off uses. Output ports are left to sign-off. On that build::

   top final eco setup round 1: 79 endpoints under 0.25 ns, 12 stages to size
   top final eco setup round 2: 1 endpoints under 0.25 ns, 1 stages to size
   top final eco setup round 3: 0 endpoints under 0.25 ns, 0 stages to size

and the whole sign-off run read setup +0.279 ns and hold +0.080 ns. The
session reads about 0.085 ns less than sign-off on these paths, since it
leaves out clock reconvergence pessimism.

The new stitch ends the ring chain on ``u_ring_node.response[11]``, which
the ``scan_out`` entry did not name (an earlier placement had ended it on a
configuration register that the static entry takes). The entry now names
the capture and ring domains, since the flop that ends their chains follows
the placement; only a chain's last flop reaches ``scan_out``.

Release runs
------------

A release run (``--release``) compares its figures with the record, so it
runs after a recorded whole run. Both were made before the clean run
reached them, on the build that it repeats: the earlier rebuild's round
eight, with its views written as the flow writes them, and the top built on
those views in a separate clone of ``2737bbe``. Each level had a recorded
whole run in that clone and then its release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``tre_partition``, recorded whole run (``-j 4``, beside the top's)
     - SIGNOFF FAIL: ``rtl`` could not run, since the kernel stopped its
       Yosys when memory ran out; every other check passed
   * - ``tre_partition``, ``--release -j 4``
     - SIGNOFF PASS, 29 checks passed
   * - ``garua_tre``, recorded whole run (``-j 8``)
     - SIGNOFF PASS, 30 checks passed
   * - ``garua_tre``, ``--release -j 8``
     - SIGNOFF PASS, 31 checks passed (22 min: a release of over 10,000
       cells leaves out the kit's extra DRC rules)

The clean run's databases are the same files: the top's final database, DEF and netlist have the
same SHA-256 as those of that build, and its GDS and SPEF differ only in
their time stamps. For the
partition, the final database, DEF, netlist, abstract and timing views have
the same SHA-256 as those of the earlier rebuild's round eight, and the GDS
and SPEF differ only in their time stamps (GDS structure dates, the SPEF's
``*DATE`` line). The figures of the partition's clean whole run equal its
trial run's in every digit.

Not run, and open
-----------------

- The rate switch with delays fails on the literal 4.348 ns through the
  steady clock's duty cycle and stays listed in ``signoff/pending``; no
  switch cuts a pulse.
- The cold-start check stays listed (7 of 6,144 track-windows off lock in
  the first window).
- The top's sign-off could not try its surviving mutants for equivalence:
  the kernel stopped the prover when memory ran out, in every top run of
  this record. The survivors (8, 98 and 103 at the top; 0, 23, 96 and 102
  in the partition) are argued, not proved.
- Thin margins: partition setup +0.039 ns and the flops 0.589 ns apart
  against 0.6 ns; top hold +0.080 ns on a capture input at the fast corner.
- The stricter antenna deck flags one top net between two hold buffers
  (``runs/antenna_strict.rst``).
- CI (``.ci/run`` with an empty ``HOME``) ran on a clone of ``5e5c199``
  with this record's documents, beside the clean run's last stages: ``make
  ci`` reached its last step, the top's early run, with no failing step in
  49 min. Its exit status was not captured.
