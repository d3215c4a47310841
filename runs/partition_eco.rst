Partition ECO
=============

The first routed partition missed setup by 0.568 ns at the slow corner, in
the offset update of the phase loop, and hold by 0.076 ns at the sample
buffer inputs. The flow's own report on the same database read setup 0.35 ns
better than the sign-off run. The cause is the extraction: sign-off uses the
kit's OpenRCX rules, as the flow does, and scales wire capacitance by 1.12 at
the slow corner and 0.88 at the fast one. With that scaling applied to the
flow's own SPEF, an OpenROAD session reads exactly the sign-off slack
(-0.568 ns on base, -0.411 ns on the first ECO round).

The worst paths were mostly sizing: a ``buf_1`` fanout buffer on 142 fF
(0.83 ns), a register driving 247 fF through an ``inv_1`` on 211 fF (3.2 ns
together), and an ``a21oi_1`` on 80 fF at an ``error_scaled`` input.

``flow/tre_partition/eco.tcl`` works on the routed database in rounds:

1. Reads the routed block and its SPEF, scaled per corner.
2. Moves each SRAM core-clock pin up its delay-buffer chain to the net whose
   arrival lies nearest 0.3 ns before the mean flop arrival, and removes the
   buffers left without a load.
3. Sizes up the driver of every slew or load miss; an SRAM output gets one
   buffer beside its pin.
4. Repairs setup by sizing and pin swaps only, hold with delay cells, then
   setup again, with 0.15 ns and 0.08 ns of margin.
5. Legalizes the new and resized cells with every other cell locked, keeps
   the old guides for untouched nets, routes the touched nets globally, and
   starts detailed routing afresh.

Two first tries failed and are kept here for their lessons. Repair with
buffering put fanout buffers on nets that had no extracted wire yet, which
came out as ``buf_1`` cells on 300 fF and cost 1.5 ns after routing; the
script now sizes only. A fresh global route of the whole block detoured a
dozen interface nets by up to 1.6 mm through the gap between the north
SRAMs (``perr_sum[7]``: 307 um of wire in base, 1,790 um), and keeping the
old wires instead stopped detailed routing on SRAM pins without access
(DRT-1231) and left 537 shorts. Keeping the base guides for untouched nets
gave a total wire capacitance within 0.1% of base, with no detour.

.. list-table:: Sign-off timing, slow corner, full speed
   :header-rows: 1

   * - Database
     - Setup WNS, ns
     - Setup TNS, ns
     - Hold WNS, ns
     - Cap misses
     - Clock slew, ps
   * - base
     - -0.568
     - -44.7
     - -0.076
     - 2
     - 235
   * - ECO round 1 (``eco``)
     - -0.411
     - -15.0
     - +0.024
     - 2 (SRAM outputs, 67 fF against 64)
     - 177
   * - ECO round 2 (``eco2``)
     - -0.349
     - -7.6
     - +0.057
     - 0
     - 162

Clock slew is the typical-corner figure of the one ``cap_clk`` flop
``write_data[22]``, against 150 ps. After round two the SRAM core-clock pins
arrive 0.30 ns ahead of the mean flop arrival at the slow corner, and the
spread with them is 0.40 ns (flow report).

Each round's ECO session estimated +0.15 ns after its repair, and the
routed result came out 0.56 ns worse in round one and 0.50 ns worse in round
two. The resized cells move
when they are legalized, and the new routes differ from the old ones, so the
estimate is optimistic; we have not separated the two effects.

After round two the misses were 81 offset-update endpoints of the phase
loop, from the ``off_shift`` register through the variable shift, a 35-bit
carry-save sum and its adder. Each sizing round gained less (0.16 ns, then
0.06 ns).

Rounds three and four: useful skew
----------------------------------

The sign-off paths of round two (``probe``: every failing endpoint with its
clock arrival and clock chain, slow corner, sign-off SPEF) showed three
things:

* Two start registers only: ``off_shift`` (-0.349 ns) and ``velocity``
  (-0.153 ns), both partition-wide registers whose fanout trees and
  shifters reach all four tracks. Both had over 1.7 ns of setup slack at
  their own D pins (``off_shift`` +1.90, ``velocity`` +1.74).
* 15 of the worst 16 endpoints were ``upper_offset`` of track 1, clocked at
  1.92 ns, while the latest flop of the partition is clocked at 2.01 ns; the
  other tracks missed by at most 0.08 ns.
* The one clock-slew miss (``write_data[22]``, 162 ps) sat 888 um from its
  driver ``clkbuf_3_3_0_cap_clk_regs``.

So the remaining rounds move clock edges instead of sizing further
(``flow/tre_partition/eco_clock.tcl``):

3. ``eco3``: each group of at most eight ``off_shift`` or ``velocity`` flops
   gets its own ``buf_16`` at the group's centroid, driven from the net two
   or three levels up its tree whose arrival is 0.4 ns ahead less one
   buffer (three buffers; the flops now arrive at 1.55 ns instead of 1.93).
   The ``write_data[22]`` clock pin gets a buffer halfway along its wire.
   The reset recovery of the moved flops lost the same 0.4 ns and was
   repaired with the rest.
4. ``eco4``: each flop whose D pin still had less than 0.05 ns of slack, and
   whose own paths had at least 0.4 ns, moves behind one ``buf_4`` on its
   clock net (seven buffers for 16 flops, +0.13 ns each; one ``phase`` flop
   of track 3 with 0.39 ns on its own paths was left).

.. list-table:: Sign-off timing, slow corner, full speed, rounds three and four
   :header-rows: 1

   * - Database
     - Setup WNS, ns
     - Setup TNS, ns
     - Hold WNS, ns (every corner)
     - Clock slew, ps
   * - ECO round 3 (``eco3``), ``--only timing,clocks``
     - -0.059
     - -0.35 (16 endpoints)
     - +0.072
     - pass
   * - ECO round 4 (``eco4``), ``--only timing,clocks``
     - +0.051
     - 0
     - +0.071
     - pass

The ECO session's estimate after its repair was +0.151 ns in round three and
+0.153 ns in round four; the routed results came out 0.21 and 0.10 ns worse,
less than in the sizing rounds.

Round four's routing left one SRAM output, ``g_phase_buffer[1]``
``A_DOUT[27]``, at 64.49 fF against its Liberty limit of 64 fF (all three
modes, slow corner). Round five, a plain round again, was meant to give that
pin a buffer, but the session's parasitics (the flow's extraction, scaled)
did not show the miss, so it added none, and its new routing left another
pin, ``g_phase_buffer[0]`` ``A_DOUT[53]``, at 64.45 fF. Each round moves an
SRAM output's load by a few tenths of a fF; six outputs stood between 57.9
and 64.5 fF. Round six (``ECO_SRAM_CAP_MARGIN=0.9``) buffers every SRAM
output above 90% of the limit (six buffers).

.. list-table:: Sign-off timing, slow corner, full speed, rounds five and six
   :header-rows: 1

   * - Database
     - Setup WNS, ns
     - Hold WNS, ns (every corner)
     - Load misses
   * - ECO round 5 (``eco5``), ``--only timing,clocks``
     - +0.053
     - +0.082
     - 1 (``A_DOUT[53]``, 64.45 fF)
   * - ECO round 6 (``eco6``), ``--only timing,clocks``
     - +0.065
     - +0.085
     - 0

``eco6`` is the partition's final layout.


The whole sign-off run on ``eco6`` ends SIGNOFF PASS (``signoff_whole.rst``):
setup +0.065 ns slow, hold +0.085 ns fast, clock skew 0.54 ns, clock slew
75 ps, DRC and LVS clean.
