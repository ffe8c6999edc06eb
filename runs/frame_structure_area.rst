Area of the DRM30 frame structure
=================================

Release 1.1 replaces the carrier map's own rules by the standard's tables
(Digital Radio Mondiale (DRM); System Specification, ETSI ES 201 980,
clauses 8.4 and 8.5). The outline, grid and floorplan of release 1.0 stay,
and the floorplan check keeps its band of 52 +- 1% of 1,462,766 um2 of rows,
so the base netlist's cells may grow from 761,867 um2 (52.08%, release 1.0)
to at most 775,266 um2. Before any layout, ``symbol_assembler`` with its
submodules was synthesized alone at 11.764 ns, with the settings of
``tools/synth.tcl`` (same libraries, dont-use list and register policy), once
from the files of commit 1436e1c and once from the 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - 1.0, flat
     - 2,604
     - 584
     - 49,458
   * - 1.0, units kept: ``carrier_map``, ``qam_mapper``, rest
     - 245, 67, 2,376
     - 0, 0, 584
     - 2,273, 566, 47,261
   * - 1.1, first complete version, units kept
     - 4,583
     - 576
     - 66,679 (``carrier_map`` 14,444, ``pilot_table`` 4,653)
   * - 1.1, final, flat
     - 4,275
     - 520
     - 61,854
   * - 1.1, final, units kept: ``carrier_map``, ``pilot_table``,
       ``qam_mapper``, rest
     - 1,222, 425, 71, 2,591
     - 0, 0, 0, 520
     - 10,867, 3,777, 595, 46,606

The first complete version grew by 17,221 um2 over the flat 1.0 netlist,
more than the whole margin. These changes brought it down:

- one 6 x 10 multiplier used twice, first for p (1 + s) Q + W and then for
  p times that (-1,500 um2);
- p by exact division, (k - k0 - n x) times the inverse of the odd part of
  x y modulo 256, which holds at every gain position;
- an 8-bit index into the quarter-wave table, with C(256) = 0 as a special
  case (-600 um2);
- the FAC positions of modes B, C and D as short per-symbol patterns, mode
  A as a table (-450 um2);
- registers of release 1.0 that hold no information: the 32 low bits of the
  store data (always zero), the store address (a copy of the carrier and
  slot, now wired), and the MSC limit (a function of the format), 64 flops
  in all (-2,900 um2). The store port's writes are unchanged.

In the final version the growth lies in the frequency and time reference
table (about 2,200 to 2,700 um2), the per-symbol Z, W and n table (about
2,500), the cosine table (about 3,800), the FAC positions (about 1,700), p
(about 1,000) and the multiplier (about 1,700), as estimated in the trial
syntheses. Splitting or arraying the tables, per-mode case statements and
computing n from the symbol gave no saving, and a p counter was estimated
to cost as much as the division. At a 20 ns clock the area is
the same, so timing does not inflate it. A pilot now takes five to seven
cycles (three table reads for power 2, two for power 4), a data cell nine,
so the phase and the components fit in the time a data cell waits for its
cell, with one table and no pipeline of their own.

The whole design synthesized with the units kept (``make synth-counts``)
grew from 3,152,374 to 3,166,116 um2 (macros included), +13,742 um2, of which
the assembler accounts for +12,152 and the clip unit, whose RTL did not
change, for about +1,900 of synthesis variation. This is above the ceiling
of 13,400 um2 before the scan swap, which saves about 1,000 um2 on the 64
removed flops, so the placed design decides. Its floorplan check passed:

::

    utilization 52.74% (771414 of 1462766 um2), target 52 +- 1
    scan flops 6127, plain flops 0
    floorplan check: pass

That leaves 3,852 um2 of the band for later growth of the base's cells.
