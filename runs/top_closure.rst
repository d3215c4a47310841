Top closure on the partition's ECO views
========================================

The top was rebuilt from synthesis on the partition's ECO views
(``make top-place top-route top-eco``), with the fixes below in its flow
scripts and one timing ECO on the routed database. The first routed top
(run record "Top clock tree, routing and partial sign-off") had missed
routing, antenna, slack, clocks and electrical. Each miss was traced to its
cause, and the partial sign-off run now passes every check it ran. The
figures below are from sign-off run ``build/garua_tre/signoff_final`` on
that database.

Short and IR drop
-----------------

The VDD short into ``u_part0`` came from the clock root. Its ten cells were
fixed in the band's top row before the tapcell step, which then left that
row whole under ``u_part0``::

   [WARNING ODB-0386] ROW_330 contains 10 placed instances and will not be cut.

The row's Metal1 rail ran 0.22 um into the partition's obstruction. The root
now goes one partition halo lower, and every row under the halo is cut.

The flow's VSS figure (0.616 V worst, 4.7 mV average) was real. pdngen keeps
the core grid's vias a TopMetal1 spacing away from an instance halo, so the
first VSS rail above each base partition's halo (y = 1,024.38 um) got no via
and was fed only from the ends of its 5.3 mm Metal1 run. We lift the
partitions' halos for pdngen and put them back after it (``post_pdn.tcl``);
the placement blockages stay. The flow's report then reads 2.8 mV on VDD and
7.6 mV on VSS (0.63%), against the top's share of 1.5%.

Clocks
------

The trunk to the partition clock ports now routes on Metal5 and TopMetal1:
the global router keeps every clock net that drives no register on those
layers (``set_routing_layers -clock``), and the trunk is balanced with Metal5
values. The four ports arrive at 1.47 to 1.52 ns at the slow corner with
sign-off's parasitics, 0.05 ns apart, and the latest top register at
3.82 ns, both with the late derate.

The FIFO's tick branch has 148 sinks, too few for the tree builder's
clustering, so its leaves spread six flops over up to 1.2 mm (333 ps of
clock slew at the typical corner). After the tree, every tree net whose pins
spread over more than 200 um has its registers split off in groups of
nearby ones, each behind a buffer of its own. The SRAM clock pins are now
brought 0.3 ns ahead of the mean register arrival, as planned; balanced to
the mean itself they sat 0.5 ns after the ``ram_wdata`` flops and missed hold
at ``A_DIN``.

Scan ports and the ECO
----------------------

The partitions' chains joined their ports straight to partition pins 4.4 mm
away. Each such port now gets a buffer, and design repair frees
``scan_mode`` and the chain inputs, which the functional SDC holds constant
and repair therefore skipped (3.56 ns of slew on the ``scan_mode`` net).

``full_speed.sdc`` and ``speed_matched.sdc`` bounded every chain to
``scan_out`` by a ``set_max_delay`` without clock latency, including the core
chains that the output budget of 40% already times on the core clock. That
bound cost ``u_part3``'s chains 2 ns. It now covers only the capture and ring
chains, which cross to the core clock there, and the core chains keep their
port budget and hold check.

``eco.tcl`` repairs the routed top against its own OpenRCX extraction with
wire capacitance scaled by 1.12 and 0.88, one mode a session: ``full_speed``
(slew, load, setup, hold), ``scan_shift`` (hold of the shift paths and the
crossings, which the functional SDC never times), then ``full_speed`` again.
The top is then routed again from global routing, and the final views are
copied into the base folder that sign-off reads.

The second routing moves long nets. On the first ECO, ``scan_out[31]``
(``u_part3``'s capture chain) went from +0.19 ns before it to -0.096 ns
after it. The partition's ECO views give its ``scan_out[7]`` 3.32 ns from
``cap_clk`` at no load (2.09 ns in its base views), and repair at the top
does not buffer a net that a partition pin drives, so 0.37 pF stayed on that
pin. The ECO now puts a buffer beside every partition output whose loads lie
more than 1 mm away (27 of them). That also closed 16 slew misses at the
first loads of ``perr_sum`` and ``perr_cnt``, whose pins carry up to
0.41 pF of capacitance in the partition's ECO views (0.14 pF at most in its
base views). A trial with a 0.3 ns setup margin instead made the clock slew
and one load worse after the second routing, and was not kept. An
incremental round that keeps the wires was tried and stopped, because its
global route did not finish in 30 minutes.

Results
-------

Partial sign-off (``--only timing,routing,antenna,placement,macros,electrical,clocks``),
slow corner and ``full_speed`` unless noted:

.. list-table::
   :header-rows: 1

   * - Item
     - First routed top
     - This run
   * - setup WNS
     - -1.968 ns (``scan_out[24]``)
     - +0.196 ns
   * - hold WNS, all modes and corners
     - -0.721 ns (``scan_shift``)
     - +0.022 ns (fast corner)
   * - clock slew at the typical corner
     - 333 ps on 28 pins
     - 127 ps
   * - partition clock ports, spread
     - 0.17 ns
     - 0.05 ns
   * - shorts, antenna violations
     - 1, 1
     - 0, 0
   * - electrical
     - 10 slew, 2 load, 32 port buffers
     - none
   * - flow's IR report, VSS
     - 0.616 V (51%)
     - 7.6 mV (0.63%)

DRC, LVS, power, IR drop and the function checks were not run on this
database, nor the project's clock-tree and flat-timing scripts.

Late clock leaves
-----------------

The clock-tree script then read a block-wide skew of 0.895 ns at the slow
corner against 0.8 ns (``clock_tree_check``). The spread was the top's own:
its SRAM clock pins lead by design (2.93 ns, ``TOP_SRAM_CLOCK_LEAD``) and
nine ``u_result.received_data`` registers arrived at 3.80 to 3.83 ns. Their
leaf buffers (``clock_leaf_5``, ``_6``, ``_29``) sat 1.2 to 1.4 mm from the
``u_result.tick_clk`` buffers that drove them, and the ramp at each leaf's
input (0.34 ns) made the leaf itself 0.25 ns slow.

The ECO's first session now takes every top register later than the
earliest top clock pin plus 0.75 ns (``ECO_CLOCK_SKEW_GOAL``), moves the
input of its leaf buffer one level up the tree where the fanout limit of 8
allows, places the leaf halfway between its new driver and its registers,
and removes a buffer left without a load. On the routed base it raised six
leaves (``clock_leaf_5``, ``_6``, ``_29``, ``wire10054``, ``wire10055`` and
``clkbuf_leaf_221_core_clk_registers_regs``) and removed two
``tick_clk`` buffers; the hold that the earlier registers lost was repaired
with the rest (the session read -0.264 ns before its repair and +0.150 ns
after). The ECO was run on the partition's fourth-round views.

On the final layout the clock-tree script reads a block-wide skew of 0.741
ns at the slow corner (0.524 typical, 0.389 fast), the top's own registers
spreading from 2.946 to 3.681 ns, and the whole sign-off run of the top on
the partition's ``eco6`` views passes (``signoff_whole.rst``): setup +0.102
ns, hold +0.002 ns at the fast corner.
