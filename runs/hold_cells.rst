Hold repair with the delay cells
================================

The layout stages excluded ``sg13g2_dl*`` to keep latches out of the design.
That pattern also matched the kit's three delay cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``), so hold repair could
only chain plain buffers, mostly in front of the SRAMs' ``A_DIN`` and
``A_ADDR`` pins, in the strip where the channels have no routing reserve.

Commit 221883a names the five latches exactly in ``DONT_USE_CELLS`` and
gives synthesis its own list (``SYNTH_DONT_USE_CELLS``, unchanged), so the
synthesized netlist stays as it was (same SHA-256 as before). Placement,
scan, the clock tree and both repairs ran again. Hold cells below are the
instances that hold repair inserted, counted by master in the stage's
database (``sg13g2_dlygate*`` and the repair's ``hold*`` buffers). The
"before" column is the clean build of d3713f0 (``runs/signoff_pass.rst``),
the "after" column ``make final THREADS=8`` in a clean clone of 221883a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d3713f0)
     - After (221883a)
   * - hold cells after the clock tree
     - 1,533 (buf_1 599, buf_2 860, buf_4 74)
     - 421 (dlygate 315, buf_1 104, buf_2 2)
   * - hold cells after global route
     - 1,813 (buf_1 863, buf_2 872, buf_4 78)
     - 543 (dlygate 376, buf_1 165, buf_2 2)
   * - their area after global route
     - 15,306 um2
     - 7,234 um2
   * - instances after global route
     - 58,127
     - 55,985
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 3,837,276 um
     - 3,816,008 um
   * - hold slack, fast corner, clock tree / global route (flow)
     - +0.100 / +0.101 ns
     - +0.100 / +0.100 ns
   * - setup slack, slow corner, clock tree / global route (flow)
     - +1.428 / +1.439 ns
     - +1.316 / +1.225 ns
   * - setup / hold slack at sign-off (``--only slack``)
     - +1.457 / +0.071 ns
     - +1.257 / +0.046 ns

Hold repair now pads with delay cells, in under a third of the cells and
under half of the area that it took before, and 21,000 um less wire. The setup figure fell by 0.2 ns, but not on a repaired path: the
worst path is now an SRAM read in output buffer A (9.49 ns access at the
slow corner) where it was one in the interleaver's SRAM, and the difference
lies in the clock tree's arrivals at the macro and at the capturing
register, which the builder drew anew on the changed placement. Hold at
sign-off is 25 ps closer to zero, with the flow's margin of 0.1 ns kept. The
change is taken: its sign-off is recorded in ``runs/base_closure.rst``.

The trial ran from the stored synthesis and floorplan of the d3713f0 build
with the new list, and the clean clone of 221883a then built everything
anew: both gave byte-identical netlists and DEF files at every stage from
placement to the final database.
