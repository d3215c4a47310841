Block-wide clock skew
=====================

The first top layout of the repaired RTL passed sign-off but failed the
project's clock-tree check across the block: 0.897 ns of skew against 0.8
at the slow corner with the late derate, in every mode (``make
top-clock-tree`` on the sign-off runs of commit e36ec1c's flow).

::

   full_speed     slow   top        2409   0.000   3.463   4.361   4.361   0.897   0.495       -  pass
   full_speed     slow   block     20265   0.000   3.463   4.361   4.361   0.897   0.584       -  FAIL

Cause
-----

The top's own sinks set both ends. The velocity SRAMs' clock pins came at
3.463 and 3.525 ns and the partitions' earliest flops at 3.517 ns, while
the top's latest registers (``u_result.store``, at the far end of a
branch of single-fanout repeaters under ``clkbuf_5_1_0``) came at
4.361 ns. The partitions' sinks all lie between 3.517 and 4.136 ns.

The top's registers as a whole were late. The tree step puts buffers ahead
of ``clock_register_root`` until the top registers' mean meets the
partitions' mean, but it judges this at placement. On the routed layout the
top registers' mean was 3.976 ns and the partitions' 3.803 ns, so the top
sat 0.17 ns behind the partitions it exchanges data with. Moving leaves up
the tree (the top ECO's skew step) could not help, since 455 of its moves
stopped at the fanout limit of 8.

Fix
---

The top's final ECO (``flow/garua_tre/eco_final.tcl``, with
``ECO_FINAL_REGISTER_STAGES=1`` in ``flow/garua_tre/top.mk``) takes the
buffer nearest the root out of that delay chain. Every top register and
SRAM clock pin moves about 0.1 ns earlier and the partitions stay where
they are. The SRAM pins are then brought back with buffers to 0.3 ns ahead
of the registers' new mean, as the tree step placed them. We took out one
stage and not two because the core-to-ring and core-to-capture paths of
scan shift, whose trees do not move, have about 0.17 ns of hold at the
fast corner, and the paths from ``det_ready`` into the output FIFO lose
setup by the same amount.

From the session's log (its own extraction, both corners loaded, so the
arrivals include the clock's source edge):

::

   top final eco clock: clock_register_delay_411344 taken out ahead of the register root
   top final eco clock: top registers' mean 5.620 to 5.508 ns, latest 6.005 to 5.893 ns
   top final eco clock: u_velocity.u_bank0.u_sram/A_CLK from 5.057 to 5.236 ns against 5.208
   top final eco clock: u_velocity.u_bank1.u_sram/A_CLK from 4.996 to 5.185 ns against 5.208
   top final eco: 6 stages sized for setup, worst register setup at the slow corner 0.269 ns
   top final eco: 13 signal wires removed, 19394 kept

The stage took 7.6 minutes, detailed routing included, with 0 router
violations at the end.

Results
-------

Whole sign-off run of the new top (``signoff run signoff/garua_tre.toml
-D final=eco4 -j 8 --out build/signoff/garua_tre_r17 --record``, flow of
commit d9615bd, 93 minutes on a loaded machine): SIGNOFF PASS with 30
checks. The clock-tree check on that run and the partition's run of record:

::

   full_speed     slow   top        2409   0.000   3.575   4.253   4.253   0.678   0.495       -  pass
   full_speed     slow   block     20265   0.000   3.517   4.253   4.253   0.736   0.584       -  pass
   PASS clock_tree

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, late derate where a clock arrival)
     - Before
     - After
   * - Block-wide skew, every mode
     - 0.897 ns
     - 0.736 ns
   * - Top registers' mean, latest
     - 3.976, 4.361 ns
     - 3.868, 4.253 ns
   * - Velocity SRAM clock pins (bank 0, bank 1)
     - 3.525, 3.463 ns
     - 3.621, 3.575 ns
   * - Top setup, ``full_speed`` slow / typical / fast
     - +0.432 / +2.226 / +3.202 ns
     - +0.381 / +2.240 / +3.157 ns
   * - Top hold, slow / typical / fast
     - +0.235 / +0.120 / +0.040 ns
     - +0.131 / +0.077 / +0.040 ns
   * - Hold into the velocity SRAMs' inputs, fast (``A_DIN[7]`` of bank 0)
     - +0.132 ns
     - +0.045 ns
   * - Flat timing across both levels, worst hold
     - +0.136 ns
     - +0.142 ns
   * - Power, typical corner
     - 305.0 mW
     - 305.0 mW

The SRAM inputs paid for the fix. Their clock pins had led the registers'
mean by up to 0.51 ns and now lead it by 0.25 to 0.29 ns, which is what
the tree step aims at, and their input hold at the fast corner fell from
+0.132 to +0.045 ns. The worst hold of the top is still the capture input
``cap_data[57]`` at +0.040 ns, which did not move. The flat check's worst
hold is now a capture-domain path into ``u_part0``; the velocity loop's
``perr_sum`` paths rose from +0.136 to +0.181 ns, since the top registers
now capture earlier.

Project checks on the new top: flat timing, velocity loop (8 stages),
TopMetal2 and scan shift pass.
