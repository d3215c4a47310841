Antenna check with a stricter deck
==================================

Sign-off's antenna check and the kit's antenna deck count a net as
protected when a diode joins it on any layer, even one that is routed above
the metal that charges the gate. The partitions' abstracts carry no antenna
values, so a net that crosses a partition edge can break the rule in the GDS
while both pass. The top therefore places an ``sg13g2_antennanp`` beside
each partition input and each gate that a partition drives before global
routing.

To see whether that holds in the merged GDS, the kit's ``antenna.drc`` was
run in a copy edited so that a diode protects a net only in the ratio of the
layer that joins it (the diode presence term set to 0 and each layer's ratio
set to 0 where a diode of more than 0.16 um2 is on the net). The copy is
made at run time and is not committed:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=garua_tre -rd threads=4 -rd report=top.lyrdb

.. list-table::
   :header-rows: 1

   * - Input
     - Markers
     - Time, memory
   * - Top GDS of the layout of record (final electrical ECO, partitions
       and SRAMs merged)
     - 0
     - 22 min, 4.1 GB, 4 threads
   * - The same GDS with the top's 1,352 ``sg13g2_antennanp`` instances
       deleted (the deck's bad input)
     - 1,576 (Ant.b on Metal2 to TopMetal2)
     - 22 min
   * - Top GDS of the final layouts (clean run of commit 2737bbe, same
       checksum as the build it was run on)
     - 8, all on one net: ``net12660``, from ``hold12661`` to
       ``hold12323`` (two ``sg13g2_dlygate4sd3_1`` of the hold repair),
       cumulative ratio 202.5 against 200 on Metal4 to TopMetal2, 179.8 of
       it on Metal3
     - 25 min, 4.0 GB

The deck thus finds the edge nets without their diodes and finds none on
the layout of record. On the final layouts it flags one net inside the top,
driven by a top cell and not by a partition. No diode sits on it, and the
kit's deck, which counts the driver's diffusion as protection, passes it
(sign-off's ``antenna`` check passes at both levels). It is listed as open:
an ECO would put a diode beside ``hold12323`` or split the Metal3 run. The
partition's own GDS was checked only as part of the merged top.

Repaired RTL's top
------------------

The same copy of the deck on the top GDS of the repaired RTL's layouts
(``6_final.gds`` of the top signed off with the partition's round four,
8 threads, 30.7 minutes) flags 6 gates, two on each of three nets, with no
diode on the net:

.. list-table::
   :header-rows: 1

   * - Gate at, um
     - Cumulative ratio (limit 200)
   * - (769.58, 1493.69) and (769.58, 1495.66)
     - 202.0 (Metal3 181.7)
   * - (910.70, 1467.45) and (910.70, 1469.41)
     - 201.9 (Metal3 125.4, Metal4 70.6)
   * - (211.06, 1045.73) and (211.95, 1044.00)
     - 201.3 (Metal4 196.7)

Sign-off's antenna check passes the same GDS. The nets were not identified
and no diode was added; the item stays open.

After the register root advance
-------------------------------

The same copy of the deck on the top GDS after the final ECO's register
root advance (``runs/block_skew.rst``, 4 threads, 40 minutes on a loaded
machine) flags the same 6 gates at the same cumulative ratios. They are the
two input gates of each of three cells, found by their coordinates in the
routed database:

.. list-table::
   :header-rows: 1

   * - Cell
     - Net
     - Cumulative ratio (limit 200)
   * - ``hold12544`` (``sg13g2_dlygate4sd3_1``), input ``A``
     - ``net11596``
     - 202.0
   * - ``hold12380`` (``sg13g2_dlygate4sd3_1``), input ``A``
     - ``net11559``
     - 201.9
   * - ``_12810_`` (``sg13g2_mux2_1``), one of ``A0``, ``A1`` and ``S``
     - ``net2197``, ``net9084`` or ``net8953``
     - 201.3

Two are hold delay cells of the top's ECO with long Metal3 or Metal4 runs
into them. No diode was added, and the item stays open: a diode beside each
of the three cells, placed and routed by the final ECO, would clear them.
