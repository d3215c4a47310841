Clean rebuild of the repaired RTL's layouts
===========================================

The layouts of record (``runs/repaired_layout.rst``, ``runs/block_skew.rst``)
were built stage by stage in one build folder, with some stamps refreshed by
hand after comment edits. To show that the committed flow rebuilds them, we
cloned the repository into an empty folder and ran ``make -k signoff`` with
the environment of ``.ci/run`` (commit ee9433b at the start, the later
commits pulled before the stages they change).

Runs
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Reached
     - Outcome
   * - 1
     - ee9433b
     - synthesis to the base layout's GDS (1 h 25 min)
     - stopped at sign-off's extraction of the base layout: the rule wrote
       its log into ``build/tre_partition/spef``, which only the build of
       record had. Fixed in e4ab887 and 5b94218, which also print the
       extraction's verdict (the base layout's check fails on 22 partially
       routed nets, which round one routes again, as it did in the build
       of record)
   * - 2
     - e4ab887
     - the base layout's extraction
     - stopped on that failed verdict, which the first form of the fix
       treated as fatal
   * - 3
     - 5b94218, ``make -k -j2 signoff``
     - round one's detailed routing
     - the ORFS sub-make inherited the job server and ran
       ``do-5_3_fillcell`` beside ``do-5_route``, which failed on a missing
       ``5_3_fillcell.odb``. Every ORFS call now takes ``-j1`` (91a68c7)
   * - 4
     - fb03282, serial
     - rounds one to four, the views, and 8 minutes of the partition's
       sign-off run
     - the sign-off run was stopped to leave memory for a CI run (its
       RTL read took 15.6 GB beside the CI's mutant run)
   * - 5
     - 9a1f5f0, ``make -k top-build``
     - the top from the partition's views to its final ECO
     - the final ECO stopped with ``slew or load misses left after
       sizing``: eight rounds of setup sizing on the ``det_ready`` path
       took ``place9108`` to ``sg13g2_buf_16`` and overloaded its driver
       ``_12363_``, an ``o21ai_1`` with no larger size
   * - 6
     - 74ec262, ``make -k top-build``
     - the top's final ECO, routing and GDS (6 minutes)
     - the final ECO sizes miss drivers again after setup sizing, keeps
       a size that would overload a driver that cannot grow, and then
       sizes the path's next stage; 9 stages sized, register setup
       +0.210 ns at the slow corner in its session, 0 router violations

Each attempt kept what the one before had built, since every stage is
stamped by the content of its inputs and none of the fixes changed them.

Comparison
----------

SHA-1 of each database against the build of record:

.. list-table::
   :header-rows: 1

   * - File
     - Clean rebuild
     - Build of record
   * - base ``1_synth.odb`` to ``5_1_grt.odb`` (five stages)
     - equal
     - 
   * - base ``5_route.odb``, ``6_final.odb``
     - ``1534d06f6ba6``, ``d03e4cdabcde``
     - equal
   * - ``eco`` ``5_1_grt.odb``, ``6_final.odb``
     - ``aa486fedb7fd``, ``baddc4fe201c``
     - equal
   * - ``eco2``, ``eco3``, ``eco4`` ``6_final.odb``
     - ``eacc55ae3b0a``, ``68b25b9e5723``, ``665aa43cf360``
     - equal
   * - ``eco4`` netlist, LEF and the three Liberty views
     - ``45c11cf8b02a`` and four more
     - equal

The base GDS files differ only in the time stamps of their library and
structure headers (the ``BGNLIB`` record and 349 ``BGNSTR`` records, by a
record-by-record comparison), and the databases they are written from are
equal. The partition is therefore rebuilt bit for bit
from the RTL, through its four ECO rounds, at the Makefile's thread counts.

The top is not the layout of record. Its synthesis and floorplan equal the
build of record's (``1_synth.odb`` ``99132189eab1``, ``2_floorplan.odb``
``4fa912d30c06``), but its placement differs (``3_place.odb``
``44ba06dc2bb5`` against ``2703f4f51352``), because the top of record was
placed, given its tree and routed on round three's timing views and only
its ECO stages read round four's. The placement, tree and routing stamps
did not include the partition's views, so the build of record never
placed the top again; they do now (24ab27b). The two final ECO changes
(ee12b2d, 74ec262) give the same ``5_1_grt.odb`` as before on the layout
of record's source (SHA-1 ``e403122b``), so the top of record is still
what its final ECO stage makes from its ECO database.

Not run in the clean folder: the partition's whole sign-off run (stopped
after 8 minutes), the top's sign-off run and every project script on the
clean top. The clean top has therefore no sign-off verdict.

Clean run of commit 699bbd6
---------------------------

After the final ECO changes of commit 699bbd6 (``runs/rebuilt_top.rst``),
``make -k -j2 signoff`` was started from a new clone of that commit with
an empty build folder and the environment of ``.ci/run``, at 07:39. Trial
runs of the top's sign-off and final ECO (``runs/rebuilt_top.rst``) shared
the machine with it until about 10:05.

.. list-table::
   :header-rows: 1

   * - Part
     - Reached
     - Outcome
   * - partition, synthesis to the base layout's GDS
     - 46 minutes
     - every database equal to the build of record's (``5_1_grt.odb``
       ``123baecbfba0``, ``6_final.odb`` ``d03e4cdabcde``)
   * - partition, extractions, four ECO rounds and the views
     - 08:25 to 09:20
     - ``eco4`` ``6_final.odb`` ``665aa43cf360`` and the fast view equal
       to the build of record's
   * - partition's whole sign-off run, beside the top's build
     - 09:20 to 09:47
     - SIGNOFF FAIL with 28 checks passed: the ``rtl`` check's Yosys was
       ended by the kernel (exit -9) while a trial sign-off run's DRC held
       about 23 GB; setup +0.065 ns, hold +0.076 ns and 67.0 mW as in the
       partition's run of record
   * - top, placement to the final ECO's GDS
     - 09:20 to 10:10
     - ``3_place.odb`` and ``4_cts.odb`` equal to the first rebuild's; the
       ECO's ``6_final.def``, netlist and extraction equal to it; the final
       ECO's log, ``6_final.def`` and ``6_final.v`` equal to the trial with
       the committed settings
   * - top's whole sign-off run
     - 10:10 to 11:35
     - SIGNOFF FAIL with 29 checks passed, DRC (0 markers) and LVS
       among them; only ``levels`` fails, since the partition's own run
       in this folder failed. Setup +0.441 ns, hold +0.079 ns, 305.3 mW.
       The project scripts of the run did not run to their end

``make -j2`` ran the partition's sign-off beside the top's build with no
fault of the ORFS calls. The run cannot be the clean run that signs the
design off: its partition sign-off failed for memory, not for the layout.
The next clean run needs the machine to itself.
