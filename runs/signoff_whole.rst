Whole sign-off runs
===================

Both runs used the configurations of commit ``5b0bc76``. The partition's
run is ``signoff run signoff/tre_partition.toml -j 8``; the top's is
``signoff run signoff/garua_tre.toml -j 6``, stopped in DRC after its KLayout
decks were killed for memory beside other jobs, so it printed no verdict.
Lines below are the check lines of each log; notes are left out.

Partition::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  bench        5 of 5 items passed, 164 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  placement    3 of 3 items passed, 231 s
   PASS  electrical   28 of 28 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  corners      15 of 15 items passed, 241 s
   OPEN  slack        62 of 63 items passed, 241 s
           fail setup/full_speed/slow_1p08V_125C: -0.34852 ns (at least 0), off_shift[1]$_DFF_PN0_/Q to g_track[1].u_track.u_phase_loop.upper_offset[5]$_DFFE_PN0P_/D; 81 of 5175 endpoints miss, by 7.584 
   PASS  crossings    6 of 6 items passed, 247 s
   PASS  constrained  26 of 26 items passed, 415 s
   OPEN  clocks       21 of 24 items passed, 415 s
           fail slew/full_speed/typ_1p20V_25C: 161.6 ps (at most 150), write_data[22]$_DFF_P_/CLK; 1 of 2455 pins over [open: one cap_clk flop (write_data[22]) sees 162 ps of clock slew at the typical co
           fail slew/speed_matched/typ_1p20V_25C: 161.6 ps (at most 150), write_data[22]$_DFF_P_/CLK; 1 of 2455 pins over [open: one cap_clk flop (write_data[22]) sees 162 ps of clock slew at the typical
           fail slew/scan_shift/typ_1p20V_25C: 161.6 ps (at most 150), write_data[22]$_DFF_P_/CLK; 1 of 2455 pins over [open: one cap_clk flop (write_data[22]) sees 162 ps of clock slew at the typical co
   PASS  exceptions   3 of 3 items passed, 415 s
   PASS  sdc          30 of 30 items passed, 415 s
   PASS  macros       11 of 11 items passed, 426 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  gatesim      2 of 2 items passed, 430 s
   PASS  lvs          11 of 11 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 438 s
   PASS  power        4 of 4 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 467 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1097 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_window_cycles=1078 synth_cells=44526 die_area_um2=1.6631e+06 core_area_um2=1.6057e+06 cell_area_um2=5.4452e+05 wire_length_um=1.8065e+06 power_mw=44.714 period_ns=8.696 setup_slack_ns=-
   SIGNOFF OPEN tre_partition (not signed off): 26 passed; open: slack, clocks, record; not applicable: frozen, rebuilt, levels, goals, faults

Top::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  crossings    13 of 13 items passed, 79 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  placement    3 of 3 items passed, 205 s
   PASS  antenna      1 of 1 items passed, 218 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  parasitics   3 of 3 items passed, 459 s
   PASS  slack        60 of 60 items passed, 555 s
   PASS  electrical   28 of 28 items passed, 555 s
   PASS  bench        18 of 18 items passed, 556 s
   PASS  corners      15 of 15 items passed, 558 s
   PASS  macros       11 of 11 items passed, 626 s
   PASS  clocks       27 of 27 items passed, 645 s
   PASS  constrained  26 of 26 items passed, 645 s
   PASS  gatesim      22 of 22 items passed, 648 s
   PASS  sdc          33 of 33 items passed, 654 s
   PASS  exceptions   3 of 3 items passed, 654 s
   PASS  coverage     3 of 3 items passed, 658 s
   PASS  power        6 of 6 items passed, 665 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  rtl          6 of 6 items passed, 788 s
   OPEN  lvs          11 of 12 items passed, 885 s
           error inside/tre_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: the partition GDS counts as clean only once the pa
   PASS  mutants      2 of 2 items passed, 893 s
