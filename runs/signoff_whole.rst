Whole sign-off runs
===================

Both runs used the configurations of commit ``eb6ec98``, the partition's on
its sixth ECO round (``eco6``) and the top's after its clock ECO with the
partition's ``eco6`` views and GDS. The partition's run is ``signoff run
signoff/tre_partition.toml -j 8 --record``; the top's is ``signoff run
signoff/garua_tre.toml -j 8 --record``, started once the partition's had
passed. Lines below are the check lines of each log; notes are left out, and
long lines are cut.

Partition::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  crossings    6 of 6 items passed, 195 s
   PASS  bench        5 of 5 items passed, 284 s
   PASS  lvs          11 of 11 items passed, 342 s
   PASS  routing      6 of 6 items passed, 408 s
   PASS  macros       11 of 11 items passed, 408 s
   PASS  gatesim      2 of 2 items passed, 416 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  electrical   28 of 28 items passed, 435 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  corners      15 of 15 items passed, 436 s
   PASS  slack        63 of 63 items passed, 436 s
   PASS  constrained  26 of 26 items passed, 496 s
   PASS  exceptions   3 of 3 items passed, 496 s
   PASS  clocks       24 of 24 items passed, 496 s
   PASS  sdc          30 of 30 items passed, 497 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  rtl          6 of 6 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  drc          3 of 3 items passed, 956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=1078 synth_cells=44526 die_area_um2=1.6631e+06 core_area_um2=1.6057e+06 cell_area_um2=5.4543e+05 wire_length_um=1.8093e+06 power_mw=44.846 period_ns=8.696 setup_slack_ns=0
   SIGNOFF PASS tre_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  crossings    13 of 13 items passed, 35 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   28 of 28 items passed, 125 s
   PASS  slack        60 of 60 items passed, 125 s
   PASS  corners      15 of 15 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  bench        18 of 18 items passed, 359 s
   PASS  clocks       27 of 27 items passed, 394 s
   PASS  constrained  26 of 26 items passed, 399 s
   PASS  exceptions   3 of 3 items passed, 471 s
   PASS  sdc          33 of 33 items passed, 471 s
   PASS  gatesim      22 of 22 items passed, 521 s
   PASS  power        6 of 6 items passed, 568 s
   PASS  macros       11 of 11 items passed, 619 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  rtl          6 of 6 items passed, 692 s
   PASS  lvs          11 of 11 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 3101 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=1078 bench_window_cycles_slow=1078 synth_cells=9782 die_area_um2=1.3438e+07 core_area_um2=1.3267e+07 cell_area_um2=3.194e+05 wire_length_um=2.5551e+06 power_mw=211.57 peri
   SIGNOFF PASS garua_tre: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran its decks for 3,101 s at ``-j 8``. An earlier DRC-only
run (``--only drc -j 4``) on the previous top GDS, with the partition's
second-round GDS merged, also found no marker (3,767 s).

Project scripts on these layouts (``make top-checks`` with the two sign-off
folders, ``make scan-shift rate-switch-netlist``, ``tests/check_floorplan.py
--final``): TopMetal2, clock tree, flat timing and velocity loop pass, each
after failing on its bad case; scan shift passes (8 partition chains, 44 top
chains) after catching five broken chains; the netlist rate switch passes
after the broken copy failed; the floorplan check passes (the final
partition utilization, 60.0%, is reported only). Clock tree at the slow
corner in ``full_speed``::

   mode           corner group     sinks    port   first    last  insert    skew    slew   limit  verdict
   full_speed     slow   u_part0    2416   1.514   2.983   3.551   2.037   0.568   0.449       -  pass
   full_speed     slow   u_part1    2416   1.524   2.986   3.554   2.030   0.568   0.447       -  pass
   full_speed     slow   u_part2    2416   1.464   2.954   3.522   2.057   0.568   0.380       -  pass
   full_speed     slow   u_part3    2416   1.478   2.940   3.508   2.030   0.568   0.354       -  pass
   full_speed     slow   top        1940   0.000   2.946   3.681   3.681   0.735   0.415       -  pass
   full_speed     slow   block     11604   0.000   2.940   3.681   3.681   0.741   0.449       -  pass
