Clean rebuild
=============

One ``make -k signoff`` from a clean clone of commit ``15ce6fe`` with an
empty build folder, at the fixed thread counts of the Makefile (4 for the
flow's stages, 8 for detailed routing and for ``signoff run``). Its aim was
to rebuild both levels from committed files and sign them off once more.
The partition failed its sign-off, so release 1.0 is not cut on it.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Partition base flow, synthesis to GDS
     - 60 min
     - identical to the layout of record: the project's timing and clock
       reports after placement, the clock tree, global routing and the
       final routing match it line for line (setup -0.952 ns, TNS -73.4 ns
       before the ECO rounds)
   * - ECO rounds one to seven
     - 2 h 42 min
     - round one already differs from the layout of record: its electrical
       step now buffers three ``o21ai_1`` gates that have no larger size
       (105 cells added against 102), so every later round works on
       another layout
   * - Partition views, one corner a session
     - a few minutes
     - written
   * - Partition whole sign-off run (``-D final=eco7 -j 8 --record``)
     - 26 min
     - SIGNOFF FAIL, 26 checks passed; ``slack`` and ``electrical`` failed
   * - Top flow on round seven's views (started beside the partition's
       sign-off run)
     - stopped
     - synthesis to the ECO's routing ran; stopped with the make once the
       partition had failed. No top sign-off ran.

The partition's sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean rebuild
     - Layout of record
   * - Setup, ``full_speed``, slow / typical / fast
     - -0.073 / +1.423 / +2.095 ns
     - +0.012 / +1.442 / +2.106 ns
   * - Setup, ``speed_matched``
     - +1.833 / +3.010 / +3.682 ns
     - +1.867 / +3.028 / +3.693 ns
   * - Setup, ``scan_shift``
     - +6.821 / +10.119 / +12.033 ns
     - +6.817 / +10.124 / +12.035 ns
   * - Hold, every mode, slow / typical / fast
     - +0.235 / +0.156 / +0.081 ns
     - +0.259 / +0.160 / +0.083 ns
   * - Setup misses
     - 9 of 9,059 endpoints, -0.370 ns in all
     - none
   * - Load misses
     - one: ``fanout9073/X`` 300.9 fF against 300 in ``scan_shift``
     - none

The run's figures were not copied into ``runs/signoff.csv``, which keeps
those of the layout of record.

Causes
------

- The worst path runs from ``track_off_shift[15]`` to
  ``g_track[1].u_track.u_phase_loop.upper_offset[2]``. Its launch flop
  hangs on the register tree at 2.254 ns, and its capture flop behind a lag
  buffer of round three at 2.095 ns. The data path takes 7.6 ns, 1.2 ns of
  it in the fanout tree of the shift register.
- Each round reroutes every signal net from kept guides, and loses setup
  doing so. The ECO session read its own result and the next round's
  starting point as follows (worst setup, ns): round four left +0.150 and
  round five read +0.030; five left +0.152 and six read +0.063; six left
  +0.150 and seven read -0.013; seven left +0.152 and sign-off read -0.073.
  A setup margin of 0.15 ns in the session therefore does not hold through
  the routing and sign-off's extraction. On the layout of record round
  seven left +0.094 and sign-off read +0.012.
- Round seven's skew step reached a spread of 0.581 ns in its session
  against its goal of 0.52 (0.520 on the layout of record), since it keeps
  0.05 ns on the paths that a weaker launch or a stronger lag shortens.
- The load miss sits on the scan-enable tree. The ECO's electrical step
  reads ``full_speed``, where ``scan_en`` is held at 0, so the tree is a
  constant net there and its loads are not checked.

What the layout of record rests on
-----------------------------------

The signed-off layouts (partition round seven of the earlier build and the
top on its views) were made by the same base flow and by ECO scripts that
changed between rounds, with the stamps of rounds one to six refreshed by
hand. They pass their whole sign-off runs and release runs, but this run
shows that the committed flow of ``15ce6fe`` does not rebuild them: its
rounds end on a different layout, 0.073 ns short of setup.

Round eight, tried on the rebuild's round seven
-----------------------------------------------

Two versions of a further round were run on the rebuild's round seven
(``make partition-stage-eco8`` in the rebuild's folder, and the same stage
as variant ``eco8b``), each followed by a whole sign-off run without
``--record`` (``signoff run signoff/tre_partition.toml -D final=VARIANT``).
Both lead every register that launches a failing path, bound the flops'
spread again with 0.15 ns kept on the paths that a skew step shortens,
repair setup to 0.25 ns in the session and check loads with ``scan_en``
free.

.. list-table::
   :header-rows: 1

   * - Version
     - Session
     - Flops' spread, slow, no derate
     - Sign-off
   * - ``eco8``: lead 0.4 ns (``track_off_shift[15]`` from 2.254 to 1.799
       ns), run at ``-j 8``
     - setup +0.215 ns, spread 0.600 ns against the goal of 0.52
     - 0.581 ns (layout of record: 0.499)
     - SIGNOFF PASS, 29 checks: setup ``full_speed`` +0.039 / +1.437 /
       +2.100 ns, ``speed_matched`` +1.866 at the slow corner,
       ``scan_shift`` +6.900; hold +0.249 / +0.154 / +0.074 ns; 62,421
       placed cells, 0 DRC markers, LVS clean, 24 of 24 gate-level runs, IR
       0.065%, 67.9 mW
   * - ``eco8b``: lead 0.2 ns (to 2.050 ns), run at ``-j 6``
     - setup +0.215 ns, spread 0.561 ns
     - not read
     - two checks failed before the run was stopped by the kernel when
       memory ran out (exit 137, after 17 minutes, beside a CI run): setup
       -0.0006 ns on one endpoint (track 2's dropout flag into its phase)
       and ``seq_addr[2]`` over the antenna ratio on Metal2 (262 against
       200). DRC, gate-level runs and mutants did not finish.

The committed flow takes ``eco8``'s settings as round eight
(``PARTITION_ECO_SETTINGS_eco8``, with ``ECO_SCAN_LOADS=1`` for the load
check, which the trial ran unconditionally), and the sign-off
configurations name ``eco8`` as the final round. Rounds one to seven do not
set ``ECO_SCAN_LOADS`` and run as in the rebuild.

Not run: a ``make signoff`` from a clean checkout with round eight; the top
on round eight's views, its sign-off and the project's checks (the clock-tree
check bounds the spread to 0.6 ns in a partition and 0.8 ns block-wide with
the late derate, and round eight's 0.581 ns leaves little of the first). The
figures of the trial runs are not in ``runs/signoff.csv``.
