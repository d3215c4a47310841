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

The remaining misses are the 81 offset-update endpoints of the phase loop,
from the ``off_shift`` register through the variable shift, a 35-bit
carry-save sum and its adder. Each round gains less (0.16 ns, then 0.06 ns),
so we stopped after two. Closing them needs the offset step pipelined in the
RTL (the difference registered one step ahead), which the specification
would have to allow; it is listed as open.
