Spare cell pool
===============

Release 1.2 puts a pool of spare cells into the base layout, so that a later
fix can be made in metal and via layers alone. ``flow/spares.tcl`` writes it
after global placement and before scan stitching (``make spares``,
``build/lagan_mod/4_spares.odb``) and lists its instances in
``build/lagan_mod/spares.txt``. The figures below are from the layout of the
release run of commit 3889f0a (``runs/release_1_2.rst``), whose base layout
was identical to the one built earlier in the project's folder.

Plan
----

Release 1.1 placed 771,414 um2 of cells in 1,462,766 um2 of free rows
(52.74%), which leaves 3,852 um2 below 53%. A full cluster is about 256 um2,
so the pool has twelve: one in the pins column and eleven shared by columns 1
to 5 in proportion to the cell area placed in each, at least one a column.
Within a column each cluster stands at a quantile of the column's cell area
along the strip, at the mean height of the logic within 40 um of it, held
15 um inside the channel, so none lies in a macro halo.

.. list-table::
   :header-rows: 1

   * - Cluster contents
     - Cells
     - Area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 14.5
   * - ``sg13g2_buf_8`` (repeater)
     - 1
     - 23.6
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 14.5
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``sg13g2_mux2_1``
     - 1 (3 in the pins column)
     - 18.1
   * - ``sg13g2_sdfrbpq_1`` on ``clk``
     - 2
     - 127.0
   * - ``sg13g2_sdfrbpq_1`` on ``ring_clk``
     - 2, pins column only
     - 127.0
   * - ``sg13g2_antennanp``
     - 2
     - 10.9
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 14.5

.. list-table::
   :header-rows: 1

   * - Column
     - Clusters
     - Places (um)
   * - pins
     - 1 (19 cells)
     - (70, 529)
   * - 1
     - 2
     - (347, 210), (738, 204)
   * - 2
     - 2
     - (1177, 535), (1611, 535)
   * - 3
     - 2
     - (1916, 533), (2128, 537)
   * - 4
     - 2
     - (2455, 751), (2840, 751)
   * - 5
     - 3
     - (3267, 211), (3526, 213), (3787, 212)

The pool is 184 cells and 3,233 um2. The floorplan check now counts
``spare_*`` by name, since the pool's cells are not in the floorplan DEF:

::

    spare cells 184, 3233 um2 (0.22%)
    utilization 52.96% (774698 of 1462766 um2, spares included), target 52 +- 1
    floorplan check: pass

That leaves 569 um2 below 53%. The check was seen to fail on a placed DEF
with a pool too large for the band.

Ties, clocks and chains
-----------------------

Gate inputs are tied to their cluster's ``sg13g2_tielo``, outputs are open,
and gates, ties and tie nets are ``dont_touch``. The flops' D pins are tied
low and their reset pins high, their scan enable is on ``scan_en`` and their
clock pins on the ``clk`` or ``ring_clk`` port, so the tree builder hangs
them on leaves of the ungated trees. The stitcher's sweep of unloaded
buffers and tie cells skips ``spare_*``, and the flops join the chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.1
     - Release 1.2
   * - 0 to 7 (``clk``)
     - 690 to 692 flops
     - 693 to 695 flops
   * - 8 (``ring_clk``)
     - 594 flops
     - 596 flops

The 24 ``clk`` flops sit on 12 leaves with 1 to 7 sinks each, and the two
``ring_clk`` flops on two leaves of one sink each, all under the fanout limit
of 8. No spare flop ends a chain, since a chain must end on a flop with a
reset.

Spare map
---------

``scripts/spare_map.tcl`` writes the map (instance, master, clock, place,
cluster and whether it is used) from a final DEF and checks its names and
masters against the pool list. On the base's final layout it found 184
spares, 184 in the list, and none used (a flop's scan links do not count);
it was seen to fail on a list with one name more and on a DEF with one spare
removed. ``doc/spare_map.csv`` is the map of release 1.2's base, the output
of ``make spare-map`` on the release run's final DEF with a first line that
says so, and ``doc/spares.png`` the layout with the clusters marked, drawn by
``scripts/spare_picture.py`` from the same DEF and GDS.
